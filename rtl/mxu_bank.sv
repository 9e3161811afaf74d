// Accumulator bank: read-modify-write around one SRAM

module mxu_bank #(
  parameter int BANK = 0
) (
  input  logic            clock,
  input  logic            reset,
  input  logic            rst_n,
  input  logic            scan_enable,

  // Update from the crossbar
  input  logic            update_valid,
  input  logic            update_start,
  input  logic [6:0]      update_word,
  input  logic [31:0]     update_i,
  input  logic [31:0]     update_q,

  // Read request from the sequencer
  input  logic            read_valid,
  input  logic [6:0]      read_word,
  input  logic [1:0]      read_bank [4],

  // Read result to the result path
  output logic [63:0]     bank_data,
  output logic            bank_hit,
  output logic            event_read_conflict
);

  localparam int         GROUP  = BANK / 4;
  localparam logic [1:0] MEMBER = 2'(BANK % 4);

  logic        gated_clock;
  logic        clock_enable;
  logic        read_request;

  // Crossbar register
  logic        crossbar_valid;
  logic        crossbar_start;
  logic [6:0]  crossbar_word;
  logic [31:0] crossbar_i;
  logic [31:0] crossbar_q;

  // Lookup register, loaded as the SRAM samples the read address
  logic        lookup_valid;
  logic        lookup_start;
  logic [6:0]  lookup_word;
  logic [31:0] lookup_i;
  logic [31:0] lookup_q;
  logic        lookup_match_sum;
  logic        lookup_use_sram;

  // Sum register, written to the SRAM in the next cycle
  logic        sum_valid;
  logic [6:0]  sum_word;
  logic [63:0] sum_data;

  // Word written to the SRAM on the previous edge
  logic [63:0] written_data;

  // Read-address register
  logic        read_address_valid;
  logic [6:0]  read_address_word;

  logic        match_sum;
  logic        match_written;
  logic [63:0] sram_read_data;
  logic [63:0] bypass;
  logic [63:0] base;
  logic [63:0] sum;
  logic        sram_read_enable;
  logic [6:0]  sram_read_address;

  // Select the read that this bank serves
  assign read_request = read_valid && (read_bank[GROUP] == MEMBER);

  // Gate the clock while the bank is idle
  assign clock_enable = reset
                      | update_valid
                      | read_request
                      | crossbar_valid
                      | lookup_valid
                      | sum_valid
                      | read_address_valid
                      | bank_hit
                      | event_read_conflict;

  mxu_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (clock_enable),
    .scan_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // Load the crossbar register
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      crossbar_valid <= 1'b0;
    end else begin
      crossbar_valid <= update_valid;
    end
    crossbar_start <= update_start;
    crossbar_word  <= update_word;
    crossbar_i     <= update_i;
    crossbar_q     <= update_q;
  end

  // Compare the next word with the sum and written registers one cycle
  // ahead. The written register takes the sum register's word on that edge,
  // so it needs no address or valid bit of its own.
  assign match_sum     = lookup_valid && (lookup_word == crossbar_word);
  assign match_written = sum_valid && (sum_word == crossbar_word);

  // Load the lookup stage
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= crossbar_valid;
    end
    lookup_start         <= crossbar_start;
    lookup_word          <= crossbar_word;
    lookup_i             <= crossbar_i;
    lookup_q             <= crossbar_q;
    lookup_match_sum     <= match_sum;
    lookup_use_sram      <= !crossbar_start && !match_sum && !match_written;
  end

  // Pick the newest copy of the word. The SRAM's read data arrive late in
  // the cycle, so the bypass copies are selected first and the SRAM word
  // passes one two-way select whose control was decided a cycle earlier.
  always_comb begin
    if (lookup_start) begin
      bypass = '0;
    end else if (lookup_match_sum) begin
      bypass = sum_data;
    end else begin
      bypass = written_data;
    end
  end

  assign base = lookup_use_sram ? sram_read_data : bypass;

  // Add the product to both halves
  assign sum[31:0]  = base[31:0] + lookup_i;
  assign sum[63:32] = base[63:32] + lookup_q;

  // Load the sum register
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= lookup_valid;
    end
    sum_word <= lookup_word;
    sum_data <= sum;
  end

  // Keep the word written on this edge for the bypass
  always_ff @(posedge gated_clock) begin
    written_data <= sum_data;
  end

  // Load the read-address register
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      read_address_valid <= 1'b0;
    end else begin
      read_address_valid <= read_request;
    end
    read_address_word <= read_word;
  end

  // Give the read port to an accumulate before a read
  assign sram_read_enable  = crossbar_valid | read_address_valid;
  assign sram_read_address = crossbar_valid ? crossbar_word : read_address_word;

  // Record whether the read was served or lost
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      bank_hit            <= 1'b0;
      event_read_conflict <= 1'b0;
    end else begin
      bank_hit            <= read_address_valid && !crossbar_valid;
      event_read_conflict <= read_address_valid && crossbar_valid;
    end
  end

  mxu_sram_128x64 u_sram (
    .clock         (gated_clock),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address),
    .read_data     (sram_read_data),
    .write_enable  (sum_valid),
    .write_address (sum_word),
    .write_data    (sum_data)
  );

  assign bank_data = sram_read_data;

  // Check that every update reaches the SRAM three edges after the crossbar
  // register. The pin reset also disables the checks, because the internal
  // reset register is unknown before the first edge. The checks are plain
  // expressions because the synthesis front end takes no implication.
  assert property (@(posedge clock) disable iff (reset || !rst_n)
    !($past(crossbar_valid, 2) && !$past(reset, 2) && !$past(reset, 1))
    || (sum_valid && (sum_word == $past(crossbar_word, 2))))
    else $error("bank %0d: update not written three edges after the crossbar register", BANK);

  // Check that every SRAM write comes from such an update
  assert property (@(posedge clock) disable iff (reset || !rst_n)
    !sum_valid || $past(crossbar_valid, 2))
    else $error("bank %0d: SRAM write without an update three edges earlier", BANK);

endmodule
