module viu_cluster_queue (
  input  logic          clk,
  input  logic          reset,

  input  logic          dsp_valid,
  input  logic [95:0]   dsp_data,
  output logic          dsp_credit,

  output logic          head_valid,
  output logic [5:0]    head_prim,
  output logic [1:0]    head_count,
  input  logic          head_take,

  input  logic          quad_prefetch,
  input  logic          quad_done,
  output logic          quad_valid,
  output logic [1:0]    quad_count,
  output logic [7:0]    quad_modes,
  output logic [7:0]    quad_tag,
  output logic [10:0]   quad_x,
  output logic [10:0]   quad_y,
  output logic [11:0]   quad_points,
  output logic [127:0]  quad_w
);

  // record beats
  logic         beat1_q;
  logic [95:0]  beat0_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat1_q <= 1'b0;
    end else begin
      beat1_q <= dsp_valid && !beat1_q;
    end
  end

  // beat0_q follows the port until a second beat is due, which keeps dsp_valid
  // off a 96-bit enable
  always_ff @(posedge clk) begin
    if (!beat1_q) begin
      beat0_q <= dsp_data;
    end
  end

  // the second beat is written straight from the port in the cycle it arrives
  logic write_now;

  assign write_now = beat1_q;

  // pointers, one bit wider than the address
  logic [6:0] write_pointer_q;
  logic [6:0] head_pointer_q;
  logic [6:0] lane_pointer_q;
  logic       head_pending_q;
  logic       lane_hold_q;
  logic       head_valid_q;
  logic       quad_valid_q;

  // port arbitration: write, then lane, then head
  logic lane_want;
  logic lane_read;
  logic head_want;
  logic head_read;

  assign lane_want = lane_pointer_q != head_pointer_q && !lane_hold_q && (!quad_valid_q || quad_prefetch);
  assign lane_read = lane_want && !write_now;
  assign head_want = head_pointer_q != write_pointer_q && !head_valid_q && !head_pending_q;
  assign head_read = head_want && !write_now && !lane_want && !lane_hold_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 7'd0;
      head_pointer_q <= 7'd0;
      lane_pointer_q <= 7'd0;
    end else begin
      if (write_now) begin
        write_pointer_q <= write_pointer_q + 7'd1;
      end
      if (head_read) begin
        head_pointer_q <= head_pointer_q + 7'd1;
      end
      if (lane_read) begin
        lane_pointer_q <= lane_pointer_q + 7'd1;
      end
    end
  end

  // queue memory
  logic         ram_ce;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] ram_rdata;
  // verilator lint_on UNUSEDSIGNAL

  assign ram_ce = write_now || lane_read || head_read;

  always_comb begin
    if (write_now) begin
      ram_addr = write_pointer_q[5:0];
    end else if (lane_read) begin
      ram_addr = lane_pointer_q[5:0];
    end else begin
      ram_addr = head_pointer_q[5:0];
    end
  end

  assign ram_wdata = {64'd0, dsp_data, beat0_q};

  viu_sram_64x256 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_now),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // request side record
  logic [5:0] head_prim_q;
  logic [1:0] head_count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pending_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      head_pending_q <= head_read;
      if (head_pending_q) begin
        head_valid_q <= 1'b1;
      end else if (head_take) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pending_q) begin
      head_prim_q <= ram_rdata[5:0];
      head_count_q <= ram_rdata[7:6];
    end
  end

  // lane side record, held at the memory output until the lane takes it
  logic         lane_take;
  logic [1:0]   quad_count_q;
  logic [7:0]   quad_modes_q;
  logic [7:0]   quad_tag_q;
  logic [10:0]  quad_x_q;
  logic [10:0]  quad_y_q;
  logic [11:0]  quad_points_q;
  logic [127:0] quad_w_q;

  assign lane_take = lane_hold_q && (!quad_valid_q || quad_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_hold_q <= 1'b0;
      quad_valid_q <= 1'b0;
    end else begin
      if (lane_read) begin
        lane_hold_q <= 1'b1;
      end else if (lane_take) begin
        lane_hold_q <= 1'b0;
      end
      if (lane_take) begin
        quad_valid_q <= 1'b1;
      end else if (quad_done) begin
        quad_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_take) begin
      quad_count_q <= ram_rdata[7:6];
      quad_modes_q <= ram_rdata[15:8];
      quad_tag_q <= ram_rdata[23:16];
      quad_x_q <= ram_rdata[34:24];
      quad_y_q <= ram_rdata[45:35];
      quad_points_q <= ram_rdata[57:46];
      quad_w_q <= {ram_rdata[191:96], ram_rdata[89:58]};
    end
  end

  // credit
  logic credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= lane_read;
    end
  end

  assign dsp_credit = credit_q;
  assign head_valid = head_valid_q;
  assign head_prim = head_prim_q;
  assign head_count = head_count_q;
  assign quad_valid = quad_valid_q;
  assign quad_count = quad_count_q;
  assign quad_modes = quad_modes_q;
  assign quad_tag = quad_tag_q;
  assign quad_x = quad_x_q;
  assign quad_y = quad_y_q;
  assign quad_points = quad_points_q;
  assign quad_w = quad_w_q;

endmodule
