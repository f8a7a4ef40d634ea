// Four-way round-robin arbiter

module cluster_round_robin (
  input  logic [3:0] request,
  input  logic [1:0] last,
  output logic       grant_valid,
  output logic [1:0] grant_index
);

  logic [1:0] candidate;

  // Search from the requester after the last one served, which comes last itself
  always_comb begin
    grant_valid = 1'b0;
    grant_index = last;
    candidate = last;
    for (int offset = 4; offset >= 1; offset--) begin
      candidate = last + 2'(offset);
      if (request[candidate]) begin
        grant_valid = 1'b1;
        grant_index = candidate;
      end
    end
  end

endmodule
