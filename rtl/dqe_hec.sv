// XGEM header error control: BCH(63,12) check bits and even parity.
module dqe_hec (
  input  logic [50:0] head,
  output logic [12:0] hec
);

  localparam logic [11:0] GENERATOR = 12'h539;

  logic [11:0] check;
  logic        feedback;

  // Division of head * x^12 by the generator
  always_comb begin
    check = '0;
    feedback = 1'b0;
    for (int i = 50; i >= 0; i--) begin
      feedback = check[11] ^ head[i];
      check = {check[10:0], 1'b0} ^ (GENERATOR & {12{feedback}});
    end
  end

  assign hec[12:1] = check;
  assign hec[0] = ^{head, check};

endmodule
