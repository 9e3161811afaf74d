// Reset from a random power-up state: outputs from the first cycle after rst_n low

`timescale 1ns/1ps

module mxu_reset_tb;

  parameter int COLUMNS = 4;

  localparam real PERIOD = 1.01725;
  localparam int TAIL_CYCLES = 12;
  localparam int PRINT_LIMIT = 8;

  // Ports of mxu

  logic clk;
  logic rst_n;
  logic op_valid;
  logic [63:0] op_data;
  logic [191:0] opa_data;
  logic [191:0] opb_data;
  logic res_valid;
  logic [255:0] res_data;
  logic reg_req;
  logic reg_write;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Schedule and counters; cycle k ends with rising edge k

  int reset_cycles;
  int last_cycle;
  int cycle;
  int errors;

  mxu #(
    .COLUMNS (COLUMNS)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_data   (op_data),
    .opa_data  (opa_data),
    .opb_data  (opb_data),
    .res_valid (res_valid),
    .res_data  (res_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Report one mismatch
  task automatic fail(input string what);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Check the outputs of a cycle that follows a cycle with rst_n low
  task automatic check();
    if (res_valid !== 1'b0) begin
      fail($sformatf("res_valid is %b", res_valid));
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b", reg_ack));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (res_data[64 * lane +: 64] !== 64'd0) begin
        fail($sformatf("res_data lane %0d is %h while res_valid is low", lane, res_data[64 * lane +: 64]));
      end
    end
    if (reg_rdata !== 32'd0) begin
      fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
    end
  endtask

  // Generate the clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  end

  // Count the cycles and release rst_n after the last reset cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle + 1 >= reset_cycles) begin
      rst_n <= 1'b1;
    end
  end

  // Check every cycle from the first one after a cycle with rst_n low
  always @(negedge clk) begin
    if (cycle >= 1) begin
      check();
    end
    if (cycle == last_cycle) begin
      if (errors == 0) begin
        $display("RESET PASS");
      end else begin
        $display("%0d mismatches", errors);
        $display("RESET FAIL");
      end
      $finish;
    end
  end

  // Hold rst_n low from cycle 0 and present nothing
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 1;
    end
    last_cycle = reset_cycles + TAIL_CYCLES;
    cycle = 0;
    errors = 0;
    rst_n = 1'b0;
    op_valid = 1'b0;
    op_data = '0;
    opa_data = '0;
    opb_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

endmodule
