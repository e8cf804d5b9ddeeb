module viu_cluster_outbuf #(
  parameter int LANES = viu_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   slot_alloc,
  input  logic [7:0]             alloc_tag,
  input  logic [1:0]             alloc_count,
  output logic                   slot_free,

  input  logic                   result_valid,
  input  logic [LANES-1:0][31:0] result,

  output logic                   rf_valid,
  output logic [127:0]           rf_data,
  output logic [7:0]             rf_tag,
  output logic [1:0]             rf_pixel,
  output logic [1:0]             rf_attr,
  output logic                   rf_last,
  input  logic                   rf_ready
);

  localparam int STEPS = 16 / LANES;
  localparam int STEP_BITS = LANES == 1 ? 4 : 3;

  // quad slots
  logic [4:0]           slots_used_q;
  logic [3:0]           alloc_slot_q;
  logic [15:0][7:0]     tag_q;
  logic [15:0][1:0]     count_q;
  logic                 slot_release_q;

  assign slot_free = !slots_used_q[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_used_q <= 5'd0;
      alloc_slot_q <= 4'd0;
    end else begin
      slots_used_q <= slots_used_q + {4'd0, slot_alloc} - {4'd0, slot_release_q};
      if (slot_alloc) begin
        alloc_slot_q <= alloc_slot_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_alloc) begin
      tag_q[alloc_slot_q] <= alloc_tag;
      count_q[alloc_slot_q] <= alloc_count;
    end
  end

  // word assembly, two pixels of one attribute
  logic [STEP_BITS-1:0] pack_step_q;
  logic [1:0]           pack_attr_q;
  logic [3:0]           pack_slot_q;
  logic [7:0][31:0]     word_q;
  logic                 word_last;
  logic                 pack_last_step;
  logic                 pack_last_attr;
  logic                 write_q;
  logic                 write_pair_q;
  logic [5:0]           write_addr_q;

  assign word_last = pack_step_q[STEP_BITS-2:0] == '1;
  assign pack_last_step = pack_step_q == STEP_BITS'(STEPS - 1);
  assign pack_last_attr = pack_attr_q == count_q[pack_slot_q];

  logic [LANES-1:0][2:0] field;

  if (LANES == 1) begin : g_one_lane
    assign field[0] = pack_step_q[2:0];
  end else begin : g_two_lanes
    assign field[0] = {1'b0, pack_step_q[1:0]};
    assign field[1] = {1'b1, pack_step_q[1:0]};
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        word_q[field[lane]] <= result[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_step_q <= '0;
      pack_attr_q <= 2'd0;
      pack_slot_q <= 4'd0;
      write_q <= 1'b0;
    end else begin
      write_q <= result_valid && word_last;
      if (result_valid) begin
        pack_step_q <= pack_last_step ? '0 : pack_step_q + 1'b1;
        if (pack_last_step) begin
          pack_attr_q <= pack_last_attr ? 2'd0 : pack_attr_q + 2'd1;
          if (pack_last_attr) begin
            pack_slot_q <= pack_slot_q + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && word_last) begin
      write_pair_q <= pack_step_q[STEP_BITS-1];
      write_addr_q <= {pack_slot_q, pack_attr_q};
    end
  end

  // Pixels 0 and 1 of every attribute sit in the first memory and pixels 2 and 3
  // in the second, so the drain alternates between them. A read holds its word at
  // the memory output until both of its beats have left. A finished word must be
  // written in the next cycle, because later results overwrite word_q from that
  // edge on, so reads give way to writes.
  logic [1:0][255:0] ram_rdata;
  logic [1:0]        held;
  logic              current_q;
  logic              half_q;
  logic              load;

  for (genvar s = 0; s < 2; s++) begin : g_bank
    logic       write_now;
    logic       read_now;
    logic       held_q;
    logic [6:0] available_q;
    logic [3:0] read_slot_q;
    logic [1:0] read_attr_q;
    logic       read_last_attr;
    logic       held_last;
    logic [5:0] ram_addr;

    assign write_now = write_q && write_pair_q == 1'(s);
    assign read_now = !write_now && !held_q && available_q != 7'd0;
    assign read_last_attr = read_attr_q == count_q[read_slot_q];
    assign ram_addr = write_now ? write_addr_q : {read_slot_q, read_attr_q};
    assign held_last = held_q && half_q && current_q == 1'(s);

    always_ff @(posedge clk) begin
      if (reset) begin
        available_q <= 7'd0;
        read_slot_q <= 4'd0;
        read_attr_q <= 2'd0;
        held_q <= 1'b0;
      end else begin
        available_q <= available_q + {6'd0, write_now} - {6'd0, read_now};
        if (read_now) begin
          read_attr_q <= read_last_attr ? 2'd0 : read_attr_q + 2'd1;
          if (read_last_attr) begin
            read_slot_q <= read_slot_q + 4'd1;
          end
        end
        if (read_now) begin
          held_q <= 1'b1;
        end else if (load && held_last) begin
          held_q <= 1'b0;
        end
      end
    end

    assign held[s] = held_q;

    viu_sram_64x256 u_ram (
      .clk   (clk),
      .ce    (write_now || read_now),
      .we    (write_now),
      .addr  (ram_addr),
      .wdata (word_q),
      .rdata (ram_rdata[s])
    );
  end

  // drain
  logic [1:0]   drain_attr_q;
  logic [3:0]   drain_slot_q;
  logic         next_ready;
  logic         next_last;
  logic [255:0] next_word;
  logic         rf_valid_q;
  logic [127:0] rf_data_q;
  logic [7:0]   rf_tag_q;
  logic [1:0]   rf_pixel_q;
  logic [1:0]   rf_attr_q;
  logic         rf_last_q;

  assign next_ready = held[current_q];
  assign next_word = ram_rdata[current_q];
  assign next_last = current_q && half_q && drain_attr_q == count_q[drain_slot_q];

  // drain position once the next beat has left, prepared from registers
  logic       half_after;
  logic       current_after;
  logic [1:0] drain_attr_after;
  logic [3:0] drain_slot_after;

  always_comb begin
    half_after = half_q;
    current_after = current_q;
    drain_attr_after = drain_attr_q;
    drain_slot_after = drain_slot_q;
    if (next_ready) begin
      half_after = !half_q;
      current_after = current_q ^ half_q;
      if (half_q && current_q) begin
        drain_attr_after = next_last ? 2'd0 : drain_attr_q + 2'd1;
      end
      if (next_last) begin
        drain_slot_after = drain_slot_q + 4'd1;
      end
    end
  end

  // rf_ready is late, so it only selects between values prepared from registers
  assign load = rf_ready || !rf_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rf_valid_q <= 1'b0;
      current_q <= 1'b0;
      half_q <= 1'b0;
      drain_attr_q <= 2'd0;
      drain_slot_q <= 4'd0;
      slot_release_q <= 1'b0;
    end else if (load) begin
      rf_valid_q <= next_ready;
      current_q <= current_after;
      half_q <= half_after;
      drain_attr_q <= drain_attr_after;
      drain_slot_q <= drain_slot_after;
      slot_release_q <= next_ready && next_last;
    end else begin
      slot_release_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rf_data_q <= half_q ? next_word[255:128] : next_word[127:0];
      rf_tag_q <= tag_q[drain_slot_q];
      rf_pixel_q <= {current_q, half_q};
      rf_attr_q <= drain_attr_q;
      rf_last_q <= next_last;
    end
  end

  assign rf_valid = rf_valid_q;
  assign rf_data = rf_data_q;
  assign rf_tag = rf_tag_q;
  assign rf_pixel = rf_pixel_q;
  assign rf_attr = rf_attr_q;
  assign rf_last = rf_last_q;

endmodule
