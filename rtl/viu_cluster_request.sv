module viu_cluster_request (
  input  logic       clk,
  input  logic       reset,

  input  logic       head_valid,
  input  logic [5:0] head_prim,
  input  logic [1:0] head_count,
  output logic       head_take,

  input  logic       buffer_free,
  output logic       reserve,

  output logic       req_valid,
  output logic [7:0] req_addr,
  output logic       req_final,
  input  logic       req_grant
);

  logic       req_valid_q;
  logic [7:0] req_addr_q;
  logic       req_final_q;
  logic [1:0] attr_q;
  logic       final_attr;

  // next request, one attribute at a time
  assign final_attr = attr_q == head_count;
  assign reserve = head_valid && buffer_free && !req_valid_q;
  assign head_take = reserve && final_attr;

  always_ff @(posedge clk) begin
    if (reset) begin
      attr_q <= 2'd0;
    end else if (reserve) begin
      attr_q <= final_attr ? 2'd0 : attr_q + 2'd1;
    end
  end

  // the grant arrives late in the cycle, so it only clears the valid bit
  logic req_stay;

  assign req_stay = !reset && (req_valid_q || reserve);

  always_ff @(posedge clk) begin
    req_valid_q <= req_stay && !req_grant;
  end

  always_ff @(posedge clk) begin
    if (!req_valid_q) begin
      req_addr_q <= {head_prim, attr_q};
      req_final_q <= final_attr;
    end
  end

  assign req_valid = req_valid_q;
  assign req_addr = req_addr_q;
  assign req_final = req_final_q;

endmodule
