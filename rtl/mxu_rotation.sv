// MXU rotation unit

module mxu_rotation (
  input  logic          clock,
  input  logic          reset,
  input  logic          scan_enable,

  input  logic          pivot_valid,
  input  logic [23:0]   pivot_a,
  input  logic [23:0]   pivot_b,

  output logic [23:0]   coefficient_a,
  output logic [23:0]   coefficient_b
);

  // A pivot pair presented with pivot_valid in cycle t + 1 loads the coefficients at edge t + 10.
  // Stages: capture t+1, squares t+2, norm t+3, mxu_rsqrt t+4 to t+8, scaling t+9, coefficients t+10.
  // The scaling stage forms two partial products, and the coefficient stage adds them before the shift.
  localparam int PAIR_DELAY = 7;

  localparam logic [23:0] ONE  = {12'sd0, 12'sd1024};
  localparam logic [23:0] ZERO = 24'd0;

  logic [8:0]          valid;
  logic                gate_enable;
  logic                gated_clock;

  logic [23:0]         pair_a [PAIR_DELAY + 1];
  logic [23:0]         pair_b [PAIR_DELAY + 1];

  logic signed [11:0]  part [4];
  logic [22:0]         square [4];
  logic [24:0]         norm;

  logic                norm_zero;
  logic [3:0]          exponent;
  logic [14:0]         reciprocal;

  logic signed [11:0]  scale_part [4];
  logic signed [8:0]   scale_high;
  logic signed [7:0]   scale_low;
  logic signed [27:0]  rounding;
  logic signed [20:0]  scaled_high [4];
  logic signed [19:0]  scaled_low [4];
  logic signed [27:0]  scaled [4];
  logic [3:0]          scaled_exponent;
  logic                scaled_zero;
  logic [4:0]          scaled_shift;
  logic [11:0]         coefficient_part [4];

  // Clock the unit for reset and while a pivot is in flight
  assign gate_enable = reset | pivot_valid | (|valid);

  mxu_clock_gate clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .scan_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // Track the pivot through the stages
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      valid <= 9'd0;
    end else begin
      valid <= {valid[7:0], pivot_valid};
    end
  end

  // Capture the pivot pair and carry it to the scaling stage
  always_ff @(posedge gated_clock) begin
    if (pivot_valid) begin
      pair_a[0] <= pivot_a;
      pair_b[0] <= pivot_b;
    end
    for (int stage = 1; stage <= PAIR_DELAY; stage++) begin
      pair_a[stage] <= pair_a[stage - 1];
      pair_b[stage] <= pair_b[stage - 1];
    end
  end

  // Square the four parts
  assign part[0] = pair_a[0][11:0];
  assign part[1] = pair_a[0][23:12];
  assign part[2] = pair_b[0][11:0];
  assign part[3] = pair_b[0][23:12];

  always_ff @(posedge gated_clock) begin
    for (int index = 0; index < 4; index++) begin
      square[index] <= 23'(part[index] * part[index]);
    end
  end

  // Sum the squares into n
  always_ff @(posedge gated_clock) begin
    norm <= 25'(square[0]) + 25'(square[1]) + 25'(square[2]) + 25'(square[3]);
  end

  mxu_rsqrt rsqrt (
    .clock      (gated_clock),
    .norm       (norm),
    .norm_zero  (norm_zero),
    .exponent   (exponent),
    .reciprocal (reciprocal)
  );

  // Scale each part by the upper eight and the lower seven bits of the
  // reciprocal, and add the rounding constant 2^(15 - s) to the lower product.
  // No product overflows its register, so the sum below equals
  // part * reciprocal + 2^(15 - s) in 28 bits.
  assign scale_part[0] = pair_a[PAIR_DELAY][11:0];
  assign scale_part[1] = pair_a[PAIR_DELAY][23:12];
  assign scale_part[2] = pair_b[PAIR_DELAY][11:0];
  assign scale_part[3] = pair_b[PAIR_DELAY][23:12];
  assign scale_high    = signed'({1'b0, reciprocal[14:7]});
  assign scale_low     = signed'({1'b0, reciprocal[6:0]});
  assign rounding      = 28'sd1 <<< (5'd15 - 5'(exponent));

  always_ff @(posedge gated_clock) begin
    for (int index = 0; index < 4; index++) begin
      scaled_high[index] <= scale_part[index] * scale_high;
      scaled_low[index]  <= scale_part[index] * scale_low + 20'(rounding);
    end
    scaled_exponent <= exponent;
    scaled_zero     <= norm_zero;
  end

  // Add the partial products
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      scaled[index] = (28'(scaled_high[index]) <<< 7) + 28'(scaled_low[index]);
    end
  end

  // Shift right by 16 - s
  assign scaled_shift = 5'd16 - 5'(scaled_exponent);

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      coefficient_part[index] = 12'(scaled[index] >>> scaled_shift);
    end
  end

  // Load the coefficients; n = 0 gives Ca = 1 and Cb = 0
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      coefficient_a <= ONE;
      coefficient_b <= ZERO;
    end else if (valid[8]) begin
      if (scaled_zero) begin
        coefficient_a <= ONE;
        coefficient_b <= ZERO;
      end else begin
        coefficient_a <= {coefficient_part[1], coefficient_part[0]};
        coefficient_b <= {coefficient_part[3], coefficient_part[2]};
      end
    end
  end

endmodule
