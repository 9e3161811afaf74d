// Coefficient copies of accepted ROT operations

module mxu_coefficient_check (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          op_valid,
  input  logic [63:0]   op_data,
  input  logic [191:0]  opa_data,
  input  logic [191:0]  opb_data,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [5:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  input  logic          scan_en,
  input  logic [15:0]   scan_in
);

  // The outputs stay open, so that Yosys keeps only the cone of the checks.
  mxu core (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_data   (op_data),
    .opa_data  (opa_data),
    .opb_data  (opb_data),
    .res_valid (),
    .res_data  (),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  ()
  );

  logic  reset_seen = 1'b0;
  logic  stage_mismatch;
  logic  scaled_mismatch;
  logic  tainted;
  logic  rotation_copy;

  // Check only after the first reset
  always_ff @(posedge clk) begin
    if (core.reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Compare pair stages 5 and 7 at every scaling edge
  assign stage_mismatch = core.u_rotation.pair_a[5] != core.u_rotation.pair_a[7]
                       || core.u_rotation.pair_b[5] != core.u_rotation.pair_b[7];

  always_ff @(posedge clk) begin
    scaled_mismatch <= stage_mismatch;
  end

  // Follow the loads of the coefficient register
  always_ff @(posedge clk) begin
    if (core.reset) begin
      tainted <= 1'b0;
    end else if (core.u_rotation.valid[8]) begin
      tainted <= scaled_mismatch;
    end
  end

  // Find the edges at which an accepted ROT copies the coefficients
  assign rotation_copy = (|core.column_load) & core.column_rotate;

  always_comb begin
    if (reset_seen) begin
      coefficients_clean : assert (!(rotation_copy && tainted));
    end
  end

  // State step 4 of the argument for the induction. Without it, an unreachable
  // state with tainted coefficients and an empty pipeline can last for ever.
  always_comb begin
    if (reset_seen) begin
      next_load_pending : assert (!tainted || core.u_rotation.valid[7] || core.u_rotation.valid[8]);
    end
  end

  // Show that both events occur on their own
  always_comb begin
    if (reset_seen) begin
      tainted_loaded : cover (tainted);
      rotation_copied : cover (rotation_copy);
    end
  end

endmodule
