// MXU complex multiply cell

module mxu_cmac (
  input  logic                 clock,
  input  logic                 reset,

  input  logic                 element_valid,
  input  logic                 element_start,
  input  logic [3:0]           element_bank,
  input  logic [6:0]           element_word,
  input  logic [4:0]           element_shift,
  input  logic [23:0]          element_u,
  input  logic [23:0]          element_v,

  output logic                 multiply_valid,

  output logic                 product_valid,
  output logic                 product_start,
  output logic [3:0]           product_bank,
  output logic [6:0]           product_word,
  output logic signed [31:0]   product_i,
  output logic signed [31:0]   product_q
);

  logic signed [11:0]  u_real;
  logic signed [11:0]  u_imaginary;
  logic signed [11:0]  v_real;
  logic signed [11:0]  v_imaginary;

  logic signed [23:0]  real_real;
  logic signed [23:0]  imaginary_imaginary;
  logic signed [23:0]  real_imaginary;
  logic signed [23:0]  imaginary_real;
  logic                multiply_start;
  logic [3:0]          multiply_bank;
  logic [6:0]          multiply_word;
  logic [4:0]          multiply_shift;

  logic [30:0]         element_rounding;
  logic [30:0]         multiply_rounding;
  logic signed [31:0]  rounding;
  logic signed [31:0]  sum_i;
  logic signed [31:0]  sum_q;

  assign u_real      = element_u[11:0];
  assign u_imaginary = element_u[23:12];
  assign v_real      = element_v[11:0];
  assign v_imaginary = element_v[23:12];

  // Decode the rounding constant of the shift a stage ahead of its use
  // A shift is at most 31, so bit 31 of the constant is never set.
  always_comb begin
    element_rounding = 31'd0;
    if (element_shift != 5'd0) begin
      element_rounding[element_shift - 5'd1] = 1'b1;
    end
  end

  // Register the four partial multiplies
  always_ff @(posedge clock) begin
    real_real           <= u_real * v_real;
    imaginary_imaginary <= u_imaginary * v_imaginary;
    real_imaginary      <= u_real * v_imaginary;
    imaginary_real      <= u_imaginary * v_real;
    multiply_start      <= element_start;
    multiply_bank       <= element_bank;
    multiply_word       <= element_word;
    multiply_shift      <= element_shift;
    multiply_rounding   <= element_rounding;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= element_valid;
    end
  end

  // Form conj(u) * v with the rounding constant of the shift
  // The constant joins the sums as a signed operand. An unsigned one makes
  // the whole sum unsigned, which synthesized to 2% more cell area.
  assign rounding = {1'b0, multiply_rounding};
  assign sum_i = 32'(real_real) + 32'(imaginary_imaginary) + rounding;
  assign sum_q = 32'(real_imaginary) - 32'(imaginary_real) + rounding;

  // Register the shifted product
  always_ff @(posedge clock) begin
    product_start <= multiply_start;
    product_bank  <= multiply_bank;
    product_word  <= multiply_word;
    product_i     <= sum_i >>> multiply_shift;
    product_q     <= sum_q >>> multiply_shift;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= multiply_valid;
    end
  end

endmodule
