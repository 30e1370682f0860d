module tcr_carrier_phase_detector (
  input  logic               negative_i,
  input  logic               negative_q,
  input  logic [21:0]        magnitude_i,
  input  logic [21:0]        magnitude_q,

  output logic [15:0]        phase
);

  // the magnitudes stay below 2^22, so the normalization runs on 22 bits
  logic        swap;

  assign swap = magnitude_q > magnitude_i;

  // the larger magnitude has the leading one of the two ored together
  logic [21:0] either;
  logic [4:0]  leading_zeros;

  assign either = magnitude_i | magnitude_q;

  always_comb begin
    leading_zeros = 5'd22;
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      if (either[bit_index]) begin
        leading_zeros = 5'(21 - bit_index);
      end
    end
  end

  // normalization, top six bits only
  logic [5:0]  top_i;
  logic [5:0]  top_q;
  logic [4:0]  index_u;
  logic [5:0]  index_v;

  assign top_i = 6'((magnitude_i << leading_zeros) >> 16);
  assign top_q = 6'((magnitude_q << leading_zeros) >> 16);
  assign index_u = swap ? top_q[4:0] : top_i[4:0];
  assign index_v = swap ? top_i : top_q;

  // first octant
  logic [13:0] octant_angle;

  tcr_atan_rom u_atan (
    .iu    (index_u),
    .iv    (index_v),
    .angle (octant_angle)
  );

  // unfolding: the octant angle is below 2^14, so adding it to a multiple
  // of 2^14 needs no adder, and subtracting it borrows from the quarter
  logic        subtract;
  logic [1:0]  quarter_swap;
  logic [1:0]  quarter_half;
  logic [1:0]  quarter;
  logic [13:0] negated_angle;
  logic [1:0]  quarter_borrowed;

  assign subtract = swap ^ negative_i ^ negative_q;
  assign quarter_swap = {1'b0, swap};
  assign quarter_half = negative_i ? 2'd2 - quarter_swap : quarter_swap;
  assign quarter = negative_q ? 2'd0 - quarter_half : quarter_half;
  assign negated_angle = 14'd0 - octant_angle;
  assign quarter_borrowed = quarter - 2'(octant_angle != 14'd0);
  assign phase = subtract ? {quarter_borrowed, negated_angle} : {quarter, octant_angle};

endmodule
