// Round-robin pick of 16

module voq_rr16 (
  input  logic [15:0] request,
  input  logic [3:0]  pointer,
  output logic        grant_valid,
  output logic [3:0]  grant
);

  logic [15:0] after;
  logic [15:0] upper;
  logic [3:0]  upper_index;
  logic [3:0]  lower_index;

  // requests above the last grant come first
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      after[i] = 4'(i) > pointer;
    end
  end

  assign upper = request & after;

  always_comb begin
    upper_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (upper[i]) begin
        upper_index = 4'(i);
      end
    end
  end

  always_comb begin
    lower_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (request[i]) begin
        lower_index = 4'(i);
      end
    end
  end

  assign grant_valid = request != '0;
  assign grant = upper != '0 ? upper_index : lower_index;

endmodule
