module viu_quad_dispatch #(
  parameter int LANES = viu_pkg::LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,
  input  logic             scan_en,

  input  logic             quad_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]      quad_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic             quad_ready,

  input  logic [63:0]      prim_valid,
  output logic             hdr_rd_valid,
  output logic [5:0]       hdr_rd_id,
  input  logic             hdr_rd_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [113:0]     hdr_rd_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic             quad_done_valid,
  output logic [5:0]       quad_done_id,
  output logic             quad_done_sent,
  output logic             quad_done_last,

  output logic [3:0]       dsp_valid,
  output logic [3:0][95:0] dsp_data,
  input  logic [3:0]       dsp_credit,

  output logic             err_attr_count,
  output logic             err_location,
  output logic             quad_accepted,
  output logic             idle
);

  localparam int GROUPS = 4 / LANES;
  localparam int FIFO_DEPTH = 4;
  localparam int CQ_DELAY = viu_pkg::FP_MUL_LATENCY + viu_pkg::FP_ADD_LATENCY;
  localparam int PIPE_DEPTH = 1 + viu_pkg::FP_MUL_LATENCY + 2 * viu_pkg::FP_ADD_LATENCY
                              + viu_pkg::FP_RECIP_LATENCY;

  function automatic int power_of_two(input int count);
    int size;
    size = 1;
    while (size < count) begin
      size = size * 2;
    end
    return size;
  endfunction

  // a quad holds its record entry from issue until its final group leaves
  // the pipeline, and one more entry covers the registered count
  localparam int RECORD_DEPTH = power_of_two((PIPE_DEPTH + 2 * GROUPS - 1) / GROUPS + 1);

  // quad fifo
  logic [2:0]  write_pointer;
  logic [2:0]  scan_pointer;
  logic [2:0]  read_pointer;
  logic [62:0] fifo_word [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_slot;
  logic        push;
  logic        start;
  logic [2:0]  fill_next;

  assign push = quad_valid && quad_ready;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : fifo
    logic        entry_clk;
    logic [62:0] word;

    viu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[1:0] == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= quad_data[62:0];
    end

    assign fifo_word[e] = word;
  end

  assign fill_next = write_pointer + 3'(push) - read_pointer - 3'(start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      quad_accepted <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      quad_accepted <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      quad_ready <= 1'b0;
    end else begin
      quad_ready <= fill_next < 3'(FIFO_DEPTH);
    end
  end

  // header slots
  // each run of quads from one primitive takes one of two header slots, so
  // the next run's header can be read while the current run issues
  logic [31:0] slot_aq [2];
  logic [31:0] slot_bq [2];
  logic [31:0] slot_cq [2];
  logic [1:0]  slot_count [2];
  logic [7:0]  slot_modes [2];
  logic [1:0]  slot_loaded;
  logic        load_pending;
  logic        load_slot;

  for (genvar s = 0; s < 2; s++) begin : slot
    logic         slot_clk;
    logic [105:0] header;

    viu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_pending && load_slot == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      header <= {hdr_rd_data[111:102], hdr_rd_data[95:0]};
    end

    assign slot_aq[s] = header[31:0];
    assign slot_bq[s] = header[63:32];
    assign slot_cq[s] = header[95:64];
    assign slot_count[s] = header[97:96];
    assign slot_modes[s] = header[105:98];
  end

  // classify quads into runs
  // the candidate for classification is kept in registers, with its
  // primitive's valid bit one cycle old, to keep the header request short
  logic [5:0]  candidate_id;
  logic        candidate_last;
  logic        candidate_continues;
  logic        candidate_valid;
  logic        scan_waiting;
  logic        current_slot;
  logic        target_slot;
  logic        target_free;
  logic        run_open;
  logic [5:0]  run_id;
  logic        read_taken;
  logic        classify;
  logic        issue_active;
  logic        issue_slot;
  logic        issue_final;
  logic        classified;
  logic        read_slot;
  logic [2:0]  scan_next;
  logic [5:0]  next_id;
  logic        next_last;
  logic        run_open_next;
  logic [5:0]  run_id_next;

  assign scan_waiting = scan_pointer != write_pointer;
  assign target_slot = !current_slot;

  // runs hold slots in fifo order, so the oldest quad tells whether the
  // other slot is still in use
  assign target_free = !(classified && read_slot == target_slot)
                    && !(issue_active && issue_slot == target_slot && !issue_final);

  assign hdr_rd_valid = scan_waiting && !candidate_continues && candidate_valid && target_free;
  assign hdr_rd_id = candidate_id;
  assign read_taken = hdr_rd_valid && hdr_rd_ready;
  assign classify = scan_waiting && (candidate_continues || read_taken);

  assign scan_next = scan_pointer + 3'(classify);
  assign run_open_next = classify ? !candidate_last : run_open;
  assign run_id_next = classify ? candidate_id : run_id;

  always_comb begin
    if (scan_next == write_pointer) begin
      next_id = quad_data[5:0];
      next_last = quad_data[62];
    end else begin
      next_id = fifo_word[scan_next[1:0]][5:0];
      next_last = fifo_word[scan_next[1:0]][62];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pointer <= '0;
      current_slot <= 1'b0;
      run_open <= 1'b0;
      candidate_continues <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      scan_pointer <= scan_next;
      candidate_continues <= run_open_next && next_id == run_id_next;
      run_open <= run_open_next;
      if (classify && !candidate_continues) begin
        current_slot <= target_slot;
      end
      load_pending <= read_taken;
    end
    if (classify) begin
      fifo_slot[scan_pointer[1:0]] <= candidate_continues ? current_slot : target_slot;
    end
    run_id <= run_id_next;
    candidate_id <= next_id;
    candidate_last <= next_last;
    candidate_valid <= prim_valid[next_id];
    load_slot <= target_slot;
  end

  for (genvar s = 0; s < 2; s++) begin : loaded
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_loaded[s] <= 1'b0;
      end else if (read_taken && target_slot == 1'(s)) begin
        slot_loaded[s] <= 1'b0;
      end else if (load_pending && load_slot == 1'(s)) begin
        slot_loaded[s] <= 1'b1;
      end
    end
  end

  // quad at the head of the fifo
  logic [62:0] read_word;
  logic        bypass;
  logic        header_ready;
  logic [1:0]  header_count;
  logic [7:0]  header_modes;
  logic [15:0] coverage;
  logic [3:0]  sample_mask;
  logic [1:0]  location;
  logic [1:0]  sample;
  logic        read_empty;
  logic [11:0] read_codes;
  logic        issue_free;
  logic        record_space;
  logic        credit_available;
  logic [1:0]  credit_cluster;

  assign read_word = fifo_word[read_pointer[1:0]];
  assign read_slot = fifo_slot[read_pointer[1:0]];
  assign classified = read_pointer != scan_pointer;

  // the header read in the previous cycle is still on the store's output
  assign bypass = load_pending && load_slot == read_slot;
  assign header_ready = slot_loaded[read_slot] || bypass;
  assign header_count = bypass ? hdr_rd_data[103:102] : slot_count[read_slot];
  assign header_modes = bypass ? hdr_rd_data[111:104] : slot_modes[read_slot];

  assign coverage = read_word[43:28];
  assign sample_mask = read_word[47:44];
  assign location = read_word[49:48];
  assign sample = read_word[51:50];
  assign read_empty = coverage == 16'd0;

  // evaluation point of each pixel
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] covered;
      logic [2:0] code;

      covered = coverage[4*i +: 4] & sample_mask;
      code = viu_pkg::POINT_CENTER;
      if (location == viu_pkg::LOCATION_SAMPLE) begin
        code = {1'b0, sample};
      end else if (location == viu_pkg::LOCATION_CENTROID && covered != 4'h0 && covered != 4'hF) begin
        for (int s = 3; s >= 0; s--) begin
          if (covered[s]) begin
            code = {1'b0, 2'(s)};
          end
        end
      end
      read_codes[3*i +: 3] = code;
    end
  end

  assign issue_free = !issue_active || issue_final;
  assign start = classified && header_ready && issue_free && record_space
              && (read_empty || credit_available);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      err_attr_count <= 1'b0;
      err_location <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 3'(start);
      err_attr_count <= start && read_word[53:52] != header_count;
      err_location <= start && location == 2'd3;
    end
  end

  viu_dispatch_credit u_credit (
    .clk           (clk),
    .rst_n         (rst_n),
    .credit_return (dsp_credit),
    .take          (start && !read_empty),
    .available     (credit_available),
    .cluster       (credit_cluster)
  );

  // issue one group of LANES pixels a cycle
  logic [1:0]  issue_group;
  logic        issue_empty;
  logic [10:0] issue_x;
  logic [10:0] issue_y;
  logic [11:0] issue_codes;

  assign issue_final = issue_empty || issue_group == 2'(GROUPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
    end else if (start) begin
      issue_active <= 1'b1;
    end else if (issue_final) begin
      issue_active <= 1'b0;
    end
    if (start) begin
      issue_group <= 2'd0;
      issue_empty <= read_empty;
      issue_slot <= read_slot;
      issue_x <= read_word[16:6];
      issue_y <= read_word[27:17];
      issue_codes <= read_codes;
    end else if (issue_active) begin
      issue_group <= issue_group + 2'd1;
    end
  end

  // operands
  logic [LANES-1:0][31:0] x_operand;
  logic [LANES-1:0][31:0] y_operand;
  logic [31:0]            aq_operand;
  logic [31:0]            bq_operand;
  logic [31:0]            cq_delayed [CQ_DELAY+1];
  logic [LANES-1:0][31:0] w;

  for (genvar j = 0; j < LANES; j++) begin : lane
    logic [1:0]  pixel;
    logic [2:0]  code;
    logic [3:0]  offset_x;
    logic [3:0]  offset_y;
    logic [31:0] x;
    logic [31:0] y;

    assign pixel = 2'(issue_group * LANES + j);
    assign code = issue_codes[3*pixel +: 3];

    // sample offsets in sixteenths from the pixel corner
    always_comb begin
      case (code)
        3'd0: begin
          offset_x = 4'd6;
          offset_y = 4'd2;
        end
        3'd1: begin
          offset_x = 4'd14;
          offset_y = 4'd6;
        end
        3'd2: begin
          offset_x = 4'd2;
          offset_y = 4'd10;
        end
        3'd3: begin
          offset_x = 4'd10;
          offset_y = 4'd14;
        end
        default: begin
          offset_x = 4'd8;
          offset_y = 4'd8;
        end
      endcase
    end

    viu_dispatch_point u_point_x (
      .quad   (issue_x),
      .odd    (pixel[0]),
      .offset (offset_x),
      .value  (x)
    );

    viu_dispatch_point u_point_y (
      .quad   (issue_y),
      .odd    (pixel[1]),
      .offset (offset_y),
      .value  (y)
    );

    always_ff @(posedge clk) begin
      x_operand[j] <= x;
      y_operand[j] <= y;
    end

    viu_dispatch_lane u_lane (
      .clk (clk),
      .x   (x_operand[j]),
      .y   (y_operand[j]),
      .aq  (aq_operand),
      .bq  (bq_operand),
      .cq  (cq_delayed[CQ_DELAY]),
      .w   (w[j])
    );
  end

  always_ff @(posedge clk) begin
    aq_operand <= slot_aq[issue_slot];
    bq_operand <= slot_bq[issue_slot];
    cq_delayed[0] <= slot_cq[issue_slot];
    for (int i = 1; i <= CQ_DELAY; i++) begin
      cq_delayed[i] <= cq_delayed[i-1];
    end
  end

  // group markers alongside the arithmetic
  logic       token_valid [PIPE_DEPTH];
  logic       token_empty [PIPE_DEPTH];
  logic       token_final [PIPE_DEPTH];
  logic [1:0] token_group [PIPE_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < PIPE_DEPTH; i++) begin
        token_valid[i] <= 1'b0;
      end
    end else begin
      token_valid[0] <= issue_active;
      for (int i = 1; i < PIPE_DEPTH; i++) begin
        token_valid[i] <= token_valid[i-1];
      end
    end
    token_empty[0] <= issue_empty;
    token_final[0] <= issue_final;
    token_group[0] <= issue_group;
    for (int i = 1; i < PIPE_DEPTH; i++) begin
      token_empty[i] <= token_empty[i-1];
      token_final[i] <= token_final[i-1];
      token_group[i] <= token_group[i-1];
    end
  end

  // record assembly and credit-based hand-off
  logic drained;

  viu_dispatch_record #(
    .LANES (LANES),
    .DEPTH (RECORD_DEPTH)
  ) u_record (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (start),
    .push_id         (read_word[5:0]),
    .push_count      (header_count),
    .push_modes      (header_modes),
    .push_tag        (read_word[61:54]),
    .push_x          (read_word[16:6]),
    .push_y          (read_word[27:17]),
    .push_codes      (read_codes),
    .push_last       (read_word[62]),
    .push_empty      (read_empty),
    .push_cluster    (credit_cluster),
    .space           (record_space),
    .drained         (drained),
    .group_valid     (token_valid[PIPE_DEPTH-1]),
    .group_empty     (token_empty[PIPE_DEPTH-1]),
    .group_final     (token_final[PIPE_DEPTH-1]),
    .group_index     (token_group[PIPE_DEPTH-1]),
    .group_w         (w),
    .dsp_valid       (dsp_valid),
    .dsp_data        (dsp_data),
    .quad_done_valid (quad_done_valid),
    .quad_done_id    (quad_done_id),
    .quad_done_sent  (quad_done_sent),
    .quad_done_last  (quad_done_last)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= write_pointer == read_pointer && !issue_active && drained && !push;
    end
  end

endmodule
