// Reset pipeline
module irc_rst #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic [UNITS-1:0] unit_rst_n,
  output logic [15:0]      tile_rst_n,
  output logic             array_reset,
  output logic             run
);

  logic west_q;
  logic dist_q;
  logic tile_q;

  // west edge, distribution, one copy per unit and per tile
  always_ff @(posedge clk) begin
    west_q <= rst_n;
    dist_q <= west_q;
    unit_rst_n <= {UNITS{dist_q}};
    tile_rst_n <= {16{dist_q}};
  end

  // the tiles register their reset once more; this register follows that stage
  always_ff @(posedge clk) begin
    tile_q <= tile_rst_n[0];
  end

  // every stage released, the tiles' own reset registers included
  always_ff @(posedge clk) begin
    run <= west_q & dist_q & tile_rst_n[0] & tile_q;
  end

  // any stage up to the tiles' reset registers asserted: the array clock runs
  assign array_reset = !west_q | !dist_q | !tile_rst_n[0] | !tile_q;

endmodule
