module viu_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        core_req,
  input  logic        core_write,
  input  logic [3:0]  core_index,
  input  logic [2:0]  core_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        core_in_reset,
  input  logic        perf_enable,

  input  logic [63:0] prim_valid,
  input  logic        dispatch_idle,
  input  logic        quad_done_valid,
  input  logic        quad_done_sent,
  input  logic        quad_accepted,
  input  logic [3:0]  rf_beat,
  input  logic [3:0]  rf_last_beat,
  input  logic [3:0]  req_valid,
  input  logic [3:0]  req_grant,
  input  logic [3:0]  read_valid,
  input  logic        err_header,
  input  logic [5:0]  err_header_id,
  input  logic        err_attr_count,
  input  logic        err_location
);

  localparam logic [3:0] INDEX_STATUS = 4'd4;
  localparam logic [3:0] INDEX_ERROR = 4'd5;
  localparam logic [3:0] INDEX_QUAD_COUNT = 4'd6;
  localparam logic [3:0] INDEX_BEAT_COUNT = 4'd7;
  localparam logic [3:0] INDEX_REFUSE_COUNT = 4'd8;
  localparam logic [3:0] INDEX_MERGE_COUNT = 4'd9;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    return {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
  endfunction

  // ten core cycles cover three hclk periods with margin
  localparam logic [3:0] RESET_STRETCH = 4'd10;

  logic req_synced;
  logic perf_synced;

  viu_sync u_req_sync (
    .clk (clk),
    .d   (core_req),
    .q   (req_synced)
  );

  viu_sync u_perf_sync (
    .clk (clk),
    .d   (perf_enable),
    .q   (perf_synced)
  );

  // reset flag for the fabric side
  logic [3:0] stretch_q;
  logic       in_reset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stretch_q <= RESET_STRETCH;
      in_reset_q <= 1'b1;
    end else begin
      if (stretch_q != 4'd0) begin
        stretch_q <= stretch_q - 4'd1;
      end
      in_reset_q <= stretch_q != 4'd0;
    end
  end

  assign core_in_reset = in_reset_q;

  // event registers
  logic [3:0] refuse_q;
  logic [3:0] grant_q;
  logic [3:0] read_q;
  logic [3:0] beat_q;
  logic [3:0] last_beat_q;
  logic       quad_q;
  logic       quad_sent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_q <= '0;
      grant_q <= '0;
      read_q <= '0;
      beat_q <= '0;
      last_beat_q <= '0;
      quad_q <= 1'b0;
      quad_sent_q <= 1'b0;
    end else begin
      refuse_q <= req_valid & ~req_grant;
      grant_q <= req_grant;
      read_q <= read_valid;
      beat_q <= rf_beat;
      last_beat_q <= rf_last_beat;
      quad_q <= quad_accepted;
      quad_sent_q <= quad_done_valid && quad_done_sent;
    end
  end

  // status, counted in two steps for timing
  logic [3:0][4:0] group_count;
  logic [3:0][4:0] group_count_q;
  logic [6:0]      valid_count_q;
  logic [8:0]      cluster_quads_q;
  logic            idle_q;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_count[g] = '0;
      for (int i = 0; i < 16; i++) begin
        group_count[g] = group_count[g] + {4'd0, prim_valid[16 * g + i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count_q <= '0;
      valid_count_q <= '0;
      cluster_quads_q <= '0;
      idle_q <= 1'b0;
    end else begin
      group_count_q <= group_count;
      valid_count_q <= {2'd0, group_count_q[0]} + {2'd0, group_count_q[1]} + {2'd0, group_count_q[2]} + {2'd0, group_count_q[3]};
      cluster_quads_q <= cluster_quads_q + {8'd0, quad_sent_q} - {6'd0, count_ones(last_beat_q)};
      idle_q <= dispatch_idle && valid_count_q == 7'd0 && cluster_quads_q == 9'd0;
    end
  end

  // performance counters
  logic [31:0] quad_count_q;
  logic [31:0] beat_count_q;
  logic [31:0] refuse_count_q;
  logic [31:0] merge_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_count_q <= '0;
      beat_count_q <= '0;
      refuse_count_q <= '0;
      merge_count_q <= '0;
    end else if (perf_synced) begin
      quad_count_q <= quad_count_q + {31'd0, quad_q};
      beat_count_q <= beat_count_q + {29'd0, count_ones(beat_q)};
      refuse_count_q <= refuse_count_q + {29'd0, count_ones(refuse_q)};
      merge_count_q <= merge_count_q + {29'd0, count_ones(grant_q)} - {29'd0, count_ones(read_q)};
    end
  end

  // register access after a fresh request
  logic        seen_low_q;
  logic        ack_q;
  logic        act;
  logic [31:0] rdata_q;
  logic [2:0]  error_q;
  logic [5:0]  error_id_q;
  logic [2:0]  error_clear;
  logic [31:0] read_value;

  assign act = req_synced && seen_low_q && !ack_q;
  assign error_clear = act && core_write && core_index == INDEX_ERROR ? core_wdata : 3'b000;

  always_comb begin
    case (core_index)
      INDEX_STATUS: read_value = {24'd0, idle_q, valid_count_q};
      INDEX_ERROR: read_value = {18'd0, error_id_q, 5'd0, error_q};
      INDEX_QUAD_COUNT: read_value = quad_count_q;
      INDEX_BEAT_COUNT: read_value = beat_count_q;
      INDEX_REFUSE_COUNT: read_value = refuse_count_q;
      INDEX_MERGE_COUNT: read_value = merge_count_q;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      // A request counts only once it is seen low after the reset flag has ended. A
      // request that the fabric raised before it saw the flag ends with ERROR, so it
      // must never be carried out.
      if (!req_synced) begin
        seen_low_q <= seen_low_q || !in_reset_q;
        ack_q <= 1'b0;
      end else if (act) begin
        ack_q <= 1'b1;
      end
    end
  end

  // a request seen low while the flag is still set must not arm the next one
  stale_request_armed: assert property (@(posedge clk) disable iff (!rst_n) $rose(seen_low_q) |-> !$past(in_reset_q));

  always_ff @(posedge clk) begin
    if (act) begin
      rdata_q <= read_value;
    end
  end

  assign core_ack = ack_q;
  assign core_rdata = rdata_q;

  // error register, new events win over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= '0;
      error_id_q <= '0;
    end else begin
      error_q <= (error_q & ~error_clear) | {err_location, err_attr_count, err_header};
      if (err_header && (!error_q[0] || error_clear[0])) begin
        error_id_q <= err_header_id;
      end else if (error_clear[0]) begin
        error_id_q <= '0;
      end
    end
  end

endmodule
