// Input stream parser
module irc_parser
  import irc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run,
  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             s_axis_tlast,
  output logic             wr_en,
  output logic             wr_buf,
  output logic [7:0]       wr_addr,
  output logic [31:0]      wr_data,
  output logic             job_valid,
  output logic             job_buf,
  output logic [JOB_W-1:0] job,
  input  logic             job_take,
  input  logic             buf_release,
  input  logic             buf_release_index,
  output logic             err_valid,
  output logic [3:0]       err_code
);

  logic gclk;
  logic gate_en;

  // packet state
  logic in_payload;
  logic hdr_marker;
  logic hdr_known;
  logic hdr_store;
  logic [3:0] hdr_kind;
  logic hdr_ctx;
  logic [3:0] hdr_field;
  logic [7:0] hdr_len;
  logic [7:0] count;
  logic [2:0] cfg_in_limit;
  logic [1:0] cfg_in_rmode;
  logic [31:0] cfg_in_rest;
  logic end_q;

  // buffer writes
  logic hi_pending;
  logic [31:0] hi_word;

  // configuration registers
  logic [2:0] cfg_limit;
  logic [1:0] cfg_rmode;
  logic [7:0] cfg_rvalue;
  logic [7:0] cfg_scale;
  logic [15:0] cfg_thr;

  // context bits
  logic [1:0] dec_bit;
  logic [1:0] est_bit;

  // buffers and job queue
  logic fill_buf;
  logic head;
  logic [1:0] full;
  logic [1:0] queued;
  logic commit_q;
  logic commit_buf_q;
  logic [JOB_W-1:0] desc [2];

  // beat decode
  logic take;
  logic take_header;
  logic take_payload;
  logic take_store;
  logic beat_marker;
  logic [3:0] beat_kind;
  logic beat_known;
  logic [7:0] beat_len;

  // decision at the last beat
  logic len_ok;
  logic cfg_ok;
  logic commit;
  logic dec_err;
  logic [3:0] dec_code;
  logic [JOB_W-1:0] new_job;

  // lookahead for the ready register
  logic fill_next;
  logic [1:0] full_next;

  irc_cg u_cg (
    .clk(clk),
    .en(gate_en),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // the clock runs for a beat, a pending write or decision, while ready is low, and while
  // run is low, so that ready falls at the third edge of a reset
  assign gate_en = !rst_n | !run | s_axis_tvalid | !s_axis_tready | hi_pending | wr_en | end_q
    | commit_q | err_valid | job_take | buf_release;

  assign take = s_axis_tvalid & s_axis_tready;
  assign take_header = take & !in_payload;
  assign take_payload = take & in_payload;
  assign take_store = take_payload & hdr_store & (count < hdr_len);

  // header fields of the current beat
  assign beat_marker = s_axis_tdata[63:48] == MARKER;
  assign beat_kind = s_axis_tdata[47:44];

  always_comb begin
    beat_known = 1'b1;
    case (beat_kind)
      KIND_CONFIG: beat_len = 8'(LEN_CONFIG);
      KIND_COV: beat_len = 8'(LEN_COV);
      KIND_EST: beat_len = 8'(LEN_EST);
      KIND_BLOCK: beat_len = 8'(LEN_BLOCK);
      default: begin
        beat_len = 8'd0;
        beat_known = 1'b0;
      end
    endcase
  end

  // header and length counting
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      in_payload <= 1'b0;
      hdr_marker <= 1'b0;
      hdr_known <= 1'b0;
      hdr_store <= 1'b0;
      hdr_kind <= 4'd0;
      hdr_ctx <= 1'b0;
      hdr_field <= 4'd0;
      hdr_len <= 8'd0;
      count <= 8'd0;
      end_q <= 1'b0;
    end else begin
      end_q <= take & s_axis_tlast;
      if (take) begin
        in_payload <= !s_axis_tlast;
      end
      if (take_header) begin
        hdr_marker <= beat_marker;
        hdr_known <= beat_known;
        hdr_store <= beat_marker & beat_known & (beat_kind != KIND_CONFIG);
        hdr_kind <= beat_kind;
        hdr_ctx <= s_axis_tdata[40];
        hdr_field <= s_axis_tdata[35:32];
        hdr_len <= beat_len;
        count <= 8'd0;
      end else if (take_payload && count != 8'hFF) begin
        count <= count + 8'd1;
      end
    end
  end

  // configuration payload word
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cfg_in_limit <= 3'd0;
      cfg_in_rmode <= 2'd0;
      cfg_in_rest <= 32'd0;
    end else if (take_payload && count == 8'd0 && hdr_kind == KIND_CONFIG) begin
      cfg_in_limit <= s_axis_tdata[2:0];
      cfg_in_rmode <= s_axis_tdata[9:8];
      cfg_in_rest <= s_axis_tdata[47:16];
    end
  end

  // one complex word per cycle into the fill buffer
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_buf <= 1'b0;
      wr_addr <= 8'd0;
      wr_data <= 32'd0;
      hi_pending <= 1'b0;
      hi_word <= 32'd0;
    end else if (take_store) begin
      wr_en <= 1'b1;
      wr_buf <= fill_buf;
      wr_addr <= {count[6:0], 1'b0};
      wr_data <= s_axis_tdata[31:0];
      hi_pending <= 1'b1;
      hi_word <= s_axis_tdata[63:32];
    end else if (hi_pending) begin
      wr_en <= 1'b1;
      wr_addr <= {wr_addr[7:1], 1'b1};
      wr_data <= hi_word;
      hi_pending <= 1'b0;
    end else begin
      wr_en <= 1'b0;
    end
  end

  // decision at the last beat, in stream order
  assign len_ok = count == hdr_len;
  assign cfg_ok = cfg_in_limit >= 3'd1 && cfg_in_limit <= 3'd4 && !cfg_in_rmode[1];

  always_comb begin
    commit = 1'b0;
    dec_err = 1'b1;
    dec_code = ERR_MARKER;
    if (!hdr_marker) begin
      dec_code = ERR_MARKER;
    end else if (!hdr_known) begin
      dec_code = ERR_KIND;
    end else if (!len_ok) begin
      dec_code = ERR_LENGTH;
    end else begin
      case (hdr_kind)
        KIND_CONFIG: begin
          dec_err = !cfg_ok;
          dec_code = ERR_CONFIG;
        end
        KIND_COV: begin
          dec_err = 1'b0;
          commit = 1'b1;
        end
        KIND_EST: begin
          dec_err = !dec_bit[hdr_ctx];
          dec_code = ERR_NO_EVD;
          commit = dec_bit[hdr_ctx];
        end
        default: begin
          dec_err = !(dec_bit[hdr_ctx] & est_bit[hdr_ctx]);
          dec_code = ERR_NO_EST;
          commit = 1'b1;
        end
      endcase
    end
  end

  // job descriptor with the configuration in force at the last beat
  always_comb begin
    new_job = '0;
    case (hdr_kind)
      KIND_COV: new_job[JOB_KIND +: 2] = JOB_COV;
      KIND_EST: new_job[JOB_KIND +: 2] = JOB_EST;
      default: new_job[JOB_KIND +: 2] = JOB_BLOCK;
    endcase
    new_job[JOB_CTX] = hdr_ctx;
    new_job[JOB_EXP +: 4] = hdr_field;
    new_job[JOB_LIMIT +: 3] = cfg_limit;
    new_job[JOB_THR +: 16] = cfg_thr;
    new_job[JOB_RMODE +: 2] = cfg_rmode;
    new_job[JOB_RVALUE +: 8] = cfg_rvalue;
    new_job[JOB_MOD +: 2] = hdr_field[1:0];
    new_job[JOB_SCALE +: 8] = cfg_scale;
    new_job[JOB_OK] = dec_bit[hdr_ctx] & est_bit[hdr_ctx];
  end

  // configuration, context bits and errors
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cfg_limit <= CFG_LIMIT_RESET;
      cfg_rmode <= 2'd0;
      cfg_rvalue <= 8'd0;
      cfg_scale <= CFG_SCALE_RESET;
      cfg_thr <= 16'd0;
      dec_bit <= 2'b00;
      est_bit <= 2'b00;
      err_valid <= 1'b0;
      err_code <= 4'd0;
    end else begin
      err_valid <= end_q & dec_err;
      if (end_q && dec_err) begin
        err_code <= dec_code;
      end
      if (end_q && hdr_marker && hdr_known && len_ok) begin
        case (hdr_kind)
          KIND_CONFIG: begin
            if (cfg_ok) begin
              cfg_limit <= cfg_in_limit;
              cfg_rmode <= cfg_in_rmode;
              cfg_rvalue <= cfg_in_rest[7:0];
              cfg_scale <= cfg_in_rest[15:8];
              cfg_thr <= cfg_in_rest[31:16];
            end
          end
          KIND_COV: begin
            dec_bit[hdr_ctx] <= 1'b1;
            est_bit[hdr_ctx] <= 1'b0;
          end
          KIND_EST: begin
            if (dec_bit[hdr_ctx]) begin
              est_bit[hdr_ctx] <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // a committed buffer is taken at once; the loader sees it after its last write
  always_comb begin
    fill_next = fill_buf;
    full_next = full;
    if (buf_release) begin
      full_next[buf_release_index] = 1'b0;
    end
    if (end_q && commit) begin
      full_next[fill_buf] = 1'b1;
      fill_next = !fill_buf;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fill_buf <= 1'b0;
      full <= 2'b00;
      commit_q <= 1'b0;
      commit_buf_q <= 1'b0;
    end else begin
      fill_buf <= fill_next;
      full <= full_next;
      commit_q <= end_q & commit;
      commit_buf_q <= fill_buf;
    end
  end

  always_ff @(posedge gclk) begin
    if (end_q && commit) begin
      desc[fill_buf] <= new_job;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      head <= 1'b0;
      queued <= 2'b00;
    end else begin
      if (job_take) begin
        queued[head] <= 1'b0;
        head <= !head;
      end
      if (commit_q) begin
        queued[commit_buf_q] <= 1'b1;
      end
    end
  end

  assign job_valid = queued[head];
  assign job_buf = head;
  assign job = desc[head];

  // ready: out of reset, a free fill buffer, and no word of the last beat left to write
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= run & !take_store & !full_next[fill_next];
    end
  end

endmodule
