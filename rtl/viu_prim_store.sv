module viu_prim_store
  import viu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ready_rst_n,
  input  logic            scan_en,

  input  logic            setup_valid,
  output logic            setup_ready,
  input  logic [127:0]    setup_data,
  output logic            setup_free_valid,
  output logic [5:0]      setup_free_id,

  output logic [63:0]     prim_valid,
  input  logic            hdr_rd_valid,
  input  logic [5:0]      hdr_rd_id,
  output logic            hdr_rd_ready,
  output logic [113:0]    hdr_rd_data,
  input  logic            quad_done_valid,
  input  logic [5:0]      quad_done_id,
  input  logic            quad_done_sent,
  input  logic            quad_done_last,

  input  logic [3:0]      req_valid,
  input  logic [3:0][7:0] req_addr,
  input  logic [3:0]      req_final,
  input  logic [3:0]      req_grant,

  input  logic [3:0]      read_valid,
  output logic [3:0]      bank_block,
  output logic [3:0]      write_take,
  output logic [5:0]      write_word,
  output logic [383:0]    write_data,

  output logic            err_header,
  output logic [5:0]      err_header_id
);

  logic setup_ready_q;
  logic accept;
  logic accept_header;
  logic accept_a;
  logic accept_b;
  logic accept_c;

  logic       expect_header_q;
  logic [1:0] part_q;
  logic [1:0] attr_q;
  logic       discard_q;
  logic       expect_header_d;
  logic [1:0] part_d;

  logic [113:0] header_q;
  logic         header_pending_q;
  logic [5:0]   header_id;
  logic [1:0]   header_attr_last;
  logic         id_in_use;
  logic         header_write;
  logic         hdr_rd_ready_q;

  logic [127:0] a_q;
  logic [127:0] b_q;
  logic [127:0] c_q;

  logic       write_pending_q;
  logic       write_issued_q;
  logic       write_last_q;
  logic [5:0] write_prim_q;
  logic [1:0] write_attr_q;
  logic [2:0] write_wait_q;
  logic [3:0] bank_block_q;
  logic       write_taken;
  logic       write_pending_d;
  logic [2:0] write_wait_d;

  logic [63:0]      valid_q;
  logic [63:0]      last_seen_q;
  logic [63:0][8:0] count_q;
  logic [63:0]      release_q;
  logic [63:0]      release_now;
  logic [63:0]      release_next;
  logic [63:0]      free_select;
  logic             free_valid_q;
  logic [5:0]       free_id_q;
  logic [5:0]       free_id;

  logic [3:0]      final_valid_q;
  logic [3:0][5:0] final_id_q;

  logic       err_header_q;
  logic [5:0] err_header_id_q;

  // setup port
  assign accept = setup_valid && setup_ready_q;
  assign accept_header = accept && expect_header_q;
  assign accept_a = accept && !expect_header_q && part_q == 2'd0;
  assign accept_b = accept && !expect_header_q && part_q == 2'd1;
  assign accept_c = accept && !expect_header_q && part_q == 2'd2;

  assign header_id = header_q[101:96];
  assign header_attr_last = header_q[103:102];

  // packet parsing
  always_comb begin
    expect_header_d = expect_header_q;
    part_d = part_q;
    if (accept_header) begin
      expect_header_d = 1'b0;
      part_d = 2'd0;
    end else if (accept_a) begin
      part_d = 2'd1;
    end else if (accept_b) begin
      part_d = 2'd2;
    end else if (accept_c) begin
      part_d = 2'd0;
      expect_header_d = attr_q == header_attr_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header_q <= 1'b1;
      part_q <= 2'd0;
      attr_q <= 2'd0;
    end else begin
      expect_header_q <= expect_header_d;
      part_q <= part_d;
      if (accept_header) begin
        attr_q <= 2'd0;
      end else if (accept_c) begin
        attr_q <= attr_q + 2'd1;
      end
    end
  end

  // an attribute beat waits while a bank write still reads the a, b and c registers
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      setup_ready_q <= 1'b0;
    end else begin
      setup_ready_q <= !(!expect_header_d && part_d == 2'd0 && write_pending_d);
    end
  end

  assign setup_ready = setup_ready_q;

  // beat registers
  logic header_clk;
  logic a_clk;
  logic b_clk;
  logic c_clk;

  viu_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (accept_header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  viu_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (accept_a),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  viu_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (accept_b),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  viu_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (accept_c),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= setup_data[113:0];
  end

  always_ff @(posedge a_clk) begin
    a_q <= setup_data;
  end

  always_ff @(posedge b_clk) begin
    b_q <= setup_data;
  end

  always_ff @(posedge c_clk) begin
    c_q <= setup_data;
  end

  // header check and write
  assign id_in_use = valid_q[header_id] || (write_last_q && (write_pending_q || write_issued_q) && write_prim_q == header_id);
  assign header_write = header_pending_q && !id_in_use;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending_q <= 1'b0;
      hdr_rd_ready_q <= 1'b0;
      discard_q <= 1'b0;
      err_header_q <= 1'b0;
    end else begin
      header_pending_q <= accept_header;
      hdr_rd_ready_q <= !accept_header;
      if (header_pending_q) begin
        discard_q <= id_in_use;
      end
      err_header_q <= header_pending_q && id_in_use;
    end
  end

  always_ff @(posedge clk) begin
    if (header_pending_q) begin
      err_header_id_q <= header_id;
    end
  end

  assign err_header = err_header_q;
  assign err_header_id = err_header_id_q;

  logic [255:0] header_rdata;

  viu_sram_64x256 u_header (
    .clk   (clk),
    .ce    (header_write || (hdr_rd_valid && hdr_rd_ready_q)),
    .we    (header_write),
    .addr  (header_pending_q ? header_id : hdr_rd_id),
    .wdata ({142'd0, header_q}),
    .rdata (header_rdata)
  );

  logic [141:0] unused_header_rdata;

  assign {unused_header_rdata, hdr_rd_data} = header_rdata;
  assign hdr_rd_ready = hdr_rd_ready_q;

  // bank write
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_take[b] = write_pending_q && write_prim_q[1:0] == 2'(b) && !read_valid[b];
    end
  end

  assign write_taken = write_take != 4'b0000;
  assign write_pending_d = (accept_c && !discard_q) || (write_pending_q && !write_taken);

  always_comb begin
    write_wait_d = write_wait_q;
    if (accept_c) begin
      write_wait_d = 3'd0;
    end else if (write_pending_q && !write_taken && !write_wait_q[2]) begin
      write_wait_d = write_wait_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
      write_issued_q <= 1'b0;
      write_wait_q <= 3'd0;
      bank_block_q <= 4'b0000;
    end else begin
      write_pending_q <= write_pending_d;
      write_issued_q <= write_taken;
      write_wait_q <= write_wait_d;
      for (int b = 0; b < BANKS; b++) begin
        bank_block_q[b] <= write_pending_d && write_wait_d[2] && write_prim_q[1:0] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_c && !discard_q) begin
      write_prim_q <= header_id;
      write_attr_q <= attr_q;
      write_last_q <= attr_q == header_attr_last;
    end
  end

  assign bank_block = bank_block_q;
  assign write_word = {write_prim_q[5:2], write_attr_q};
  assign write_data = {c_q, b_q, a_q};

  // granted final requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid_q <= 4'b0000;
    end else begin
      final_valid_q <= req_valid & req_grant & req_final;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      final_id_q[c] <= req_addr[c][7:2];
    end
  end

  // per-primitive state
  // a count wraps below zero when a final grant overtakes its quad's done pulse, which is
  // harmless because release also waits for the last quad
  logic [63:0][8:0] count_d;

  always_comb begin
    for (int i = 0; i < PRIMS; i++) begin
      logic       increment;
      logic [2:0] decrement;
      increment = quad_done_valid && quad_done_sent && quad_done_id == 6'(i);
      decrement = 3'd0;
      for (int c = 0; c < CLUSTERS; c++) begin
        decrement = decrement + {2'd0, final_valid_q[c] && final_id_q[c] == 6'(i)};
      end
      count_d[i] = count_q[i] + {8'd0, increment} - {6'd0, decrement};
      release_now[i] = valid_q[i] && last_seen_q[i] && count_q[i] == 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_seen_q <= '0;
      count_q <= '0;
    end else begin
      count_q <= count_d;
      for (int i = 0; i < PRIMS; i++) begin
        if (release_now[i]) begin
          valid_q[i] <= 1'b0;
          last_seen_q[i] <= 1'b0;
        end else begin
          if (write_issued_q && write_last_q && write_prim_q == 6'(i)) begin
            valid_q[i] <= 1'b1;
          end
          if (quad_done_valid && quad_done_last && quad_done_id == 6'(i)) begin
            last_seen_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  assign prim_valid = valid_q;

  // pending-release mask, lowest id first
  always_comb begin
    free_select = '0;
    free_id = '0;
    for (int i = PRIMS - 1; i >= 0; i--) begin
      if (release_q[i]) begin
        free_select = 64'd1 << i;
        free_id = 6'(i);
      end
    end
  end

  assign release_next = (release_q & ~free_select) | release_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= '0;
      free_valid_q <= 1'b0;
    end else begin
      release_q <= release_next;
      free_valid_q <= release_q != 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    free_id_q <= free_id;
  end

  assign setup_free_valid = free_valid_q;
  assign setup_free_id = free_id_q;

endmodule
