// Two-cycle read capture of the 1024x64 ring macro, half select and split of each word into two pairs

module ring_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        odd_edge,
  input  logic        read_en,
  input  logic        read_half,
  input  logic [7:0]  tags_first,
  input  logic [7:0]  tags_second,
  input  logic [63:0] macro_dout,
  output logic [7:0]  rd_x0,
  output logic [7:0]  rd_x1,
  output logic [7:0]  rd_tags,
  output logic        rd_pair_valid
);

  logic        word_valid_q;
  logic        word_half_q;
  logic [7:0]  word_tags_first_q;
  logic [7:0]  word_tags_second_q;
  logic [31:0] word;
  logic [15:0] bus_q;
  logic [15:0] second_q;
  logic [7:0]  bus_tags_q;
  logic [7:0]  second_tags_q;
  logic        bus_valid_q;

  // word read at the last odd edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q       <= 1'b0;
      word_half_q        <= 1'b0;
      word_tags_first_q  <= '0;
      word_tags_second_q <= '0;
    end else if (odd_edge) begin
      word_valid_q       <= read_en;
      word_half_q        <= read_half;
      word_tags_first_q  <= tags_first;
      word_tags_second_q <= tags_second;
    end
  end

  // Two-cycle read. Reads come at odd edges only, and the macro's output holds
  // from one access until its next (a write leaves it unchanged), so the word
  // read at odd edge t is taken from the macro output at the next odd edge,
  // t + 2, when no other read has begun. The constraints give this path two
  // cycles; the ring unit bench asserts the read pattern that allows it.
  assign word = word_half_q ? macro_dout[63:32] : macro_dout[31:0];

  // The first pair goes onto the bus at the capture edge and the second pair
  // one edge later, from a register that took it at the capture edge. The bus
  // is thus a register, with no select between it and the coefficient filter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_q         <= '0;
      second_q      <= '0;
      bus_tags_q    <= '0;
      second_tags_q <= '0;
      bus_valid_q   <= 1'b0;
    end else if (odd_edge) begin
      bus_q         <= word[15:0];
      second_q      <= word[31:16];
      bus_tags_q    <= word_tags_first_q;
      second_tags_q <= word_tags_second_q;
      bus_valid_q   <= word_valid_q;
    end else begin
      bus_q      <= second_q;
      bus_tags_q <= second_tags_q;
    end
  end

  assign rd_x0         = bus_q[7:0];
  assign rd_x1         = bus_q[15:8];
  assign rd_tags       = bus_tags_q;
  assign rd_pair_valid = bus_valid_q;

endmodule
