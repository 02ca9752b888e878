// XGEM header error control: BCH(63,12) check bits and even parity.
module dqe_hec (
  input  logic [50:0] head,
  output logic [12:0] hec
);

  localparam logic [11:0] GENERATOR = 12'h539;

  // Each HEC bit is the parity of a fixed subset of the header bits. The subsets are derived here
  // so that every bit becomes one balanced XOR tree instead of the 51-step division chain.
  function automatic logic [12:0][50:0] hec_masks();
    logic [12:0][50:0] masks;
    logic [11:0]       check;
    logic              feedback;
    masks = '0;
    for (int bit_index = 0; bit_index < 51; bit_index++) begin
      check = '0;
      for (int i = 50; i >= 0; i--) begin
        feedback = check[11] ^ (i == bit_index);
        check = {check[10:0], 1'b0} ^ (GENERATOR & {12{feedback}});
      end
      for (int k = 0; k < 12; k++) begin
        masks[k + 1][bit_index] = check[k];
      end
      masks[0][bit_index] = ~^check;
    end
    return masks;
  endfunction

  localparam logic [12:0][50:0] MASKS = hec_masks();

  for (genvar k = 0; k < 13; k++) begin : g_bit
    assign hec[k] = ^(head & MASKS[k]);
  end

endmodule
