// Four-state reset check of mxu

`timescale 1ns/1ps

module mxu_xprop_tb;

  parameter COLUMNS = 4;

  localparam PERIOD = 1.01725;
  localparam RESET_START = 1;
  localparam KNOWN_FROM = RESET_START + 1;
  localparam ACK_LATENCY = 2;
  localparam READ_LATENCY = 6;
  localparam READ_DELAY = 3;
  localparam TAIL_CYCLES = 12;
  localparam PRINT_LIMIT = 20;

  // The metal revision, ID[11:8], is 0 in the base and 1 after the metal
  // change, so the check leaves it out but still wants it known.
  localparam [31:0] IDENTITY = 32'h4D58_0000 + COLUMNS;
  localparam [31:0] REVISION_MASK = 32'h0000_0F00;
  localparam [5:0] ADDRESS_ID = 6'h00;
  localparam [3:0] OPCODE_READ = 4'd4;
  localparam [6:0] READ_WORD = 7'd5;

  // Ports of mxu

  reg clk;
  reg rst_n;
  reg op_valid;
  reg [63:0] op_data;
  reg [191:0] opa_data;
  reg [191:0] opb_data;
  wire res_valid;
  wire [255:0] res_data;
  reg reg_req;
  reg reg_write;
  reg [5:0] reg_addr;
  reg [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  reg scan_en;
  reg [15:0] scan_in;
  wire [15:0] scan_out;

  // Schedule and counters; cycle k ends with rising edge k

  integer reset_cycles;
  integer first_high;
  integer request_cycle;
  integer read_cycle;
  integer last_cycle;
  integer cycle;
  integer errors;
  integer unknown_bits;
  integer bit_index;

  mxu dut (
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
  task fail;
    input [8*64-1:0] what;
    begin
      errors = errors + 1;
      if (errors <= PRINT_LIMIT) begin
        $display("cycle %0d: FAIL %0s: res_valid=%b reg_ack=%b reg_rdata=%h", cycle, what, res_valid, reg_ack, reg_rdata);
      end
    end
  endtask

  // Drive the inputs of one cycle
  task drive;
    input integer k;
    begin
      scan_en = 1'b0;
      scan_in = 16'd0;
      rst_n = (k >= first_high);

      // Leave the requests unknown while the core is held in reset too
      if (k < first_high) begin
        op_valid = 1'bx;
        op_data = {64{1'bx}};
        opa_data = {192{1'bx}};
        opb_data = {192{1'bx}};
        reg_req = 1'bx;
        reg_write = 1'bx;
        reg_addr = {6{1'bx}};
        reg_wdata = {32{1'bx}};
      end else begin
        op_valid = (k == read_cycle);
        op_data = 64'd0;
        opa_data = 192'd0;
        opb_data = 192'd0;
        if (k == read_cycle) begin
          op_data[3:0] = OPCODE_READ;
          op_data[15:9] = READ_WORD;
        end

        // Hold the read of ID until the acknowledge
        reg_req = (k >= request_cycle) && (k <= request_cycle + ACK_LATENCY);
        reg_write = 1'b0;
        reg_addr = ADDRESS_ID;
        reg_wdata = 32'd0;
      end
    end
  endtask

  // Check the outputs of one cycle
  task check;
    input integer k;
    begin
      if (k >= KNOWN_FROM) begin

        // Check the control outputs are known
        if (res_valid !== 1'b0 && res_valid !== 1'b1) begin
          fail("res_valid unknown");
        end
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
          fail("reg_ack unknown");
        end

        // Check the data outputs are zero while their valids are low
        if (res_valid === 1'b0 && res_data !== 256'd0) begin
          fail("res_data not zero while res_valid is low");
        end
        if (reg_ack === 1'b0 && reg_rdata !== 32'd0) begin
          fail("reg_rdata not zero while reg_ack is low");
        end

        // Check the acknowledge of the ID read
        if (k == request_cycle + ACK_LATENCY) begin
          if (reg_ack === 1'b1 && (reg_rdata & ~REVISION_MASK) === IDENTITY && ^reg_rdata[11:8] !== 1'bx) begin
            $display("cycle %0d: reg_ack 1, reg_rdata %h, two cycles after the request", k, reg_rdata);
          end else begin
            fail("ID read not acknowledged with the ID value");
          end
        end else if (reg_ack !== 1'b0) begin
          fail("reg_ack outside the ID read");
        end

        // Check the READ result
        if (k == read_cycle + READ_LATENCY) begin
          if (res_valid === 1'b1) begin
            unknown_bits = 0;
            for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin
              if (res_data[bit_index] !== 1'b0 && res_data[bit_index] !== 1'b1) begin
                unknown_bits = unknown_bits + 1;
              end
            end
            $display("cycle %0d: res_valid 1, six cycles after the READ; res_data has %0d of 256 bits unknown, the SRAM was never written", k, unknown_bits);
          end else begin
            fail("READ result missing");
          end
        end else if (res_valid !== 1'b0) begin
          fail("res_valid outside the READ result");
        end
      end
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

  // Count the cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check this cycle's outputs and drive its inputs mid-cycle
  always @(negedge clk) begin
    check(cycle);
    drive(cycle);

    // Report the schedule and the first reset cycles
    if (cycle == KNOWN_FROM) begin
      $display("cycle %0d: rst_n=%b res_valid=%b reg_ack=%b res_data zero=%b reg_rdata=%h, first cycle after rst_n low", cycle, rst_n, res_valid, reg_ack, res_data === 256'd0, reg_rdata);
    end
    if (cycle == first_high) begin
      $display("cycle %0d: rst_n high, present a read of ID", cycle);
    end
    if (cycle == read_cycle) begin
      $display("cycle %0d: present READ of word %0d, bank 0 of every group", cycle, READ_WORD);
    end

    // End with the verdict
    if (cycle == last_cycle) begin
      if (errors == 0) begin
        $display("XPROP PASS");
      end else begin
        $display("%0d mismatches", errors);
        $display("XPROP FAIL");
      end
      $finish;
    end
  end

  // Set the schedule and hold rst_n low from the first cycle
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 3;
    end
    first_high = RESET_START + reset_cycles;
    request_cycle = first_high;
    read_cycle = first_high + READ_DELAY;
    last_cycle = read_cycle + READ_LATENCY + TAIL_CYCLES;
    cycle = 1;
    errors = 0;
    $display("cycle 1: every register and memory unknown, rst_n low for %0d cycles, ID expected %h", reset_cycles, IDENTITY);
    drive(1);
  end

endmodule
