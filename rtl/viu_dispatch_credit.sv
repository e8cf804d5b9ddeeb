module viu_dispatch_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] credit_return,
  input  logic       take,
  output logic       available,
  output logic [1:0] cluster
);

  localparam logic [6:0] QUEUE_DEPTH = 7'd64;

  logic [6:0] count [4];
  logic [3:0] has_credit;
  logic [1:0] pointer;

  for (genvar c = 0; c < 4; c++) begin : counter
    logic taken;

    assign has_credit[c] = count[c] != 7'd0;
    assign taken = take && cluster == 2'(c);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[c] <= QUEUE_DEPTH;
      end else if (credit_return[c] && !taken) begin
        count[c] <= count[c] + 7'd1;
      end else if (taken && !credit_return[c]) begin
        count[c] <= count[c] - 7'd1;
      end
    end
  end

  // round robin from the cluster after the last one chosen
  always_comb begin
    cluster = pointer;
    for (int i = 3; i >= 0; i--) begin
      if (has_credit[2'(pointer + 2'(i))]) begin
        cluster = pointer + 2'(i);
      end
    end
  end

  assign available = has_credit != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (take) begin
      pointer <= cluster + 2'd1;
    end
  end

endmodule
