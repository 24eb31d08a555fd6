// Despreading adder

module despread_sum (
  input  logic [31:0] accumulator,
  input  logic [17:0] first,
  input  logic        first_negative,
  input  logic [17:0] second,
  input  logic        second_negative,
  output logic [31:0] sum
);

  logic [31:0] first_term;
  logic [31:0] second_term;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [32:0] total;

  // Invert the negated terms
  assign first_term = {{14{first[17]}}, first} ^ {32{first_negative}};
  assign second_term = {{14{second[17]}}, second} ^ {32{second_negative}};

  // Reduce three operands to two
  // The carry word has a free low bit, which takes the +1 of the first term.
  assign partial_sum = accumulator ^ first_term ^ second_term;
  assign partial_carry = {
    (accumulator[30:0] & first_term[30:0])
      | (accumulator[30:0] & second_term[30:0])
      | (first_term[30:0] & second_term[30:0]),
    first_negative
  };

  // Add, with the +1 of the second term below the low bit
  assign total = {partial_sum, 1'b1} + {partial_carry, second_negative};
  assign sum = 32'(total >> 1);

endmodule
