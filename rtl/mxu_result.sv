// Result path from the bank groups to the result port

module mxu_result (
  input  logic              clock,
  input  logic              reset,
  input  logic              rst_n,
  input  logic              scan_enable,

  // Read request from the sequencer
  input  logic              read_valid,

  // Bank read data
  input  logic [15:0]       bank_hit,
  input  logic [15:0][63:0] bank_data,

  output logic              res_valid,
  output logic [255:0]      res_data
);

  logic [3:0]        stage_valid;
  logic              gate_enable;
  logic              gated_clock;
  logic [3:0][63:0]  group_select;
  logic [3:0][63:0]  group_data;
  logic [3:0][63:0]  south_data;

  // Clock the path for reset, a read in flight and the clearing of the output
  // The rst_n term clears the output at the first edge with rst_n low, which
  // the registered reset reaches only one edge later. Without it a power-up
  // or scan-load state shows on res_data in the cycle after that edge.
  assign gate_enable = ~rst_n | reset | read_valid | (|stage_valid) | res_valid;

  mxu_clock_gate clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .scan_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // Track the read through the bank and result stages
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], read_valid};
    end
  end

  // Select the hit bank of each group
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_select[group] = '0;
      for (int member = 0; member < 4; member++) begin
        group_select[group] = group_select[group] | ({64{bank_hit[4 * group + member]}} & bank_data[4 * group + member]);
      end
    end
  end

  // Load the group registers in the channels
  always_ff @(posedge gated_clock) begin
    group_data <= group_select;
  end

  // Load the registers at the array's south side
  always_ff @(posedge gated_clock) begin
    south_data <= group_data;
  end

  // Load the output registers at the north edge
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_data  <= '0;
    end else begin
      res_valid <= stage_valid[3] & rst_n;
      res_data  <= (stage_valid[3] & rst_n) ? south_data : '0;
    end
  end

endmodule
