// Clock gate as a flop enable for the proofs
module irc_cg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // The proof copies clock every gated flop on clk and load it when this output is high,
  // which is the value the cell's latch holds at the rising edge.
  assign gclk = en | test_en;

endmodule
