module viu_bank_arbiter
  import viu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      req_valid,
  input  logic [3:0][7:0] req_addr,
  input  logic [3:0]      bank_block,
  output logic [3:0]      req_grant,
  output logic [3:0]      read_valid,
  output logic [3:0][5:0] read_word,
  output logic [3:0][3:0] read_clusters
);

  // index order: bank, cluster, other cluster
  logic [3:0][1:0]      pointer_q;
  logic [3:0][3:0]      same_addr;
  logic [3:0][3:0]      candidate;
  logic [3:0][3:0][3:0] ahead;
  logic [3:0][3:0]      winner;
  logic [3:0][3:0]      grant_bank;
  logic [3:0][1:0]      winner_index;

  // address compare
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int o = 0; o < CLUSTERS; o++) begin
        same_addr[c][o] = req_addr[c] == req_addr[o];
      end
    end
  end

  // bank match
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        candidate[b][c] = req_valid[c] && req_addr[c][3:2] == 2'(b) && !bank_block[b];
      end
    end
  end

  // scan order from each pointer, decoded from registers only
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int o = 0; o < CLUSTERS; o++) begin
          ahead[b][c][o] = (2'(o) - pointer_q[b]) < (2'(c) - pointer_q[b]);
        end
      end
    end
  end

  // round robin
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        winner[b][c] = candidate[b][c] && (candidate[b] & ahead[b][c]) == 4'b0000;
      end
    end
  end

  // merge
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        grant_bank[b][c] = candidate[b][c] && (winner[b] & same_addr[c]) != 4'b0000;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      req_grant[c] = grant_bank[0][c] || grant_bank[1][c] || grant_bank[2][c] || grant_bank[3][c];
    end
  end

  // bank reads
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_valid[b] = candidate[b] != 4'b0000;
      read_clusters[b] = grant_bank[b];
      read_word[b] = '0;
      winner_index[b] = '0;
      for (int c = 0; c < CLUSTERS; c++) begin
        if (winner[b][c]) begin
          read_word[b] = {req_addr[c][7:4], req_addr[c][1:0]};
          winner_index[b] = 2'(c);
        end
      end
    end
  end

  // pointer moves past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (read_valid[b]) begin
          pointer_q[b] <= winner_index[b] + 2'd1;
        end
      end
    end
  end

endmodule
