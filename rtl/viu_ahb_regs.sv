module viu_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:2] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        perf_enable,
  output logic        core_req,
  output logic        core_write,
  output logic [3:0]  core_index,
  output logic [2:0]  core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h5649_5501;

  // The core may still act on a request that hresetn cut off, for up to about 12 ns
  // until its acknowledge has passed both synchronizers. Six hclk cycles after the
  // reset cover that, so no access starts before the old handshake has drained.
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  localparam logic [1:0] INDEX_CTRL = 2'd1;
  localparam logic [1:0] INDEX_SCRATCH = 2'd3;

  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        error_first_q;

  logic        fabric_write_q;
  logic [1:0]  fabric_index_q;
  logic        ctrl_q;
  logic [31:0] scratch_q;

  logic        access_write_q;
  logic [3:0]  access_index_q;
  logic [2:0]  drain_q;
  logic        launch;

  logic        core_wait_q;
  logic        core_req_q;
  logic        core_write_q;
  logic [3:0]  core_index_q;
  logic [2:0]  core_wdata_q;

  logic        ack_synced;
  logic        in_reset_synced;

  viu_sync u_ack_sync (
    .clk (hclk),
    .d   (core_ack),
    .q   (ack_synced)
  );

  viu_sync u_reset_flag_sync (
    .clk (hclk),
    .d   (core_in_reset),
    .q   (in_reset_synced)
  );

  // address decode
  logic transfer;
  logic fabric_hit;
  logic core_hit;

  assign transfer = hsel && hready && htrans inside {2'b10, 2'b11};
  assign fabric_hit = haddr[11:4] == 8'd0;
  assign core_hit = haddr[11:6] == 6'd0 && haddr[5:2] >= 4'd4 && haddr[5:2] <= 4'd9;

  // fabric reads, forwarding a write still in its data phase
  logic        ctrl_value;
  logic [31:0] scratch_value;
  logic [31:0] fabric_rdata;

  assign ctrl_value = fabric_write_q && fabric_index_q == INDEX_CTRL ? hwdata[0] : ctrl_q;
  assign scratch_value = fabric_write_q && fabric_index_q == INDEX_SCRATCH ? hwdata : scratch_q;

  always_comb begin
    case (haddr[3:2])
      2'd0: fabric_rdata = ID_VALUE;
      2'd1: fabric_rdata = {31'd0, ctrl_value};
      2'd2: fabric_rdata = {31'd0, in_reset_synced};
      default: fabric_rdata = scratch_value;
    endcase
  end

  // a core-domain request starts once the previous handshake has ended
  assign launch = core_wait_q && !core_req_q && !ack_synced && drain_q == 3'd0 && !in_reset_synced;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      drain_q <= DRAIN_CYCLES;
    end else if (drain_q != 3'd0) begin
      drain_q <= drain_q - 3'd1;
    end
  end

  // bus response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      error_first_q <= 1'b0;
      fabric_write_q <= 1'b0;
      core_wait_q <= 1'b0;
      core_req_q <= 1'b0;
    end else begin
      fabric_write_q <= 1'b0;
      if (error_first_q) begin
        error_first_q <= 1'b0;
        hreadyout_q <= 1'b1;
      end else if (core_wait_q) begin
        if (in_reset_synced) begin
          core_wait_q <= 1'b0;
          core_req_q <= 1'b0;
          error_first_q <= 1'b1;
          hresp_q <= 1'b1;
        end else if (core_req_q && ack_synced) begin
          core_wait_q <= 1'b0;
          core_req_q <= 1'b0;
          hreadyout_q <= 1'b1;
        end else if (launch) begin
          core_req_q <= 1'b1;
        end
      end else begin
        hresp_q <= 1'b0;
        if (transfer && core_hit) begin
          hreadyout_q <= 1'b0;
          if (in_reset_synced) begin
            error_first_q <= 1'b1;
            hresp_q <= 1'b1;
          end else begin
            core_wait_q <= 1'b1;
          end
        end else if (transfer && fabric_hit) begin
          fabric_write_q <= hwrite;
        end
      end
    end
  end

  // The request's payload has no reset and changes only as a request starts, so that
  // neither hresetn nor a new access can alter it while the core may still read it.
  always_ff @(posedge hclk) begin
    if (launch) begin
      core_write_q <= access_write_q;
      core_index_q <= access_index_q;
      core_wdata_q <= hwdata[2:0];
    end
  end

  // address phase
  always_ff @(posedge hclk) begin
    if (!error_first_q && !core_wait_q && transfer) begin
      fabric_index_q <= haddr[3:2];
      access_write_q <= hwrite;
      access_index_q <= haddr[5:2];
    end
  end

  always_ff @(posedge hclk) begin
    if (core_wait_q && core_req_q && ack_synced) begin
      hrdata_q <= core_rdata;
    end else if (!error_first_q && !core_wait_q) begin
      hrdata_q <= transfer && fabric_hit ? fabric_rdata : 32'd0;
    end
  end

  // fabric registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_q <= 1'b0;
      scratch_q <= '0;
    end else if (fabric_write_q) begin
      if (fabric_index_q == INDEX_CTRL) begin
        ctrl_q <= hwdata[0];
      end
      if (fabric_index_q == INDEX_SCRATCH) begin
        scratch_q <= hwdata;
      end
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;

  assign perf_enable = ctrl_q;
  assign core_req = core_req_q;
  assign core_write = core_write_q;
  assign core_index = core_index_q;
  assign core_wdata = core_wdata_q;

endmodule
