// Datteln-MXU lock-step bench of the FAULT change

`timescale 1ns/1ps

module mxu_lockstep_tb;

  localparam int COLUMNS = 4;
  localparam int EDGES = 8;
  localparam int PLAN = 64;
  localparam int PRINT_LIMIT = 20;
  localparam longint NEVER = -1000;
  localparam longint COVERAGE_CYCLES = 100000;
  localparam int BANKS = 16;

  // The first reset ends with edge 4, and no write is in flight after it
  localparam int INITIAL_RESET = 4;
  localparam longint COMPARE_FROM = INITIAL_RESET + 2;

  localparam bit [3:0] OPCODE_GRAM = 4'd1;
  localparam bit [3:0] OPCODE_PIVOT = 4'd2;
  localparam bit [3:0] OPCODE_ROT = 4'd3;
  localparam bit [3:0] OPCODE_READ = 4'd4;

  localparam bit [5:0] ADDRESS_ID = 6'h00;
  localparam bit [5:0] ADDRESS_CONTROL = 6'h01;
  localparam bit [5:0] ADDRESS_STATUS = 6'h02;
  localparam bit [5:0] ADDRESS_FAULT = 6'h03;
  localparam bit [5:0] ADDRESS_BANK_MAP0 = 6'h04;
  localparam bit [5:0] ADDRESS_TILE_BASE0 = 6'h06;

  localparam bit [31:0] ID_BASE = 32'h4D58_0004;
  localparam bit [31:0] ID_PATCHED = 32'h4D58_0104;
  localparam bit [31:0] ID_REVISION_BIT = 32'h0000_0100;

  localparam bit [15:0] FAULT_VALID = 16'h8000;
  localparam bit [15:0] FAULT_ILLEGAL = 16'h0200;
  localparam bit [15:0] FAULT_RULE = 16'h0100;

  // Inputs of both copies
  logic         clk;
  logic         rst_n;
  logic         op_valid;
  logic [63:0]  op_data;
  logic [191:0] opa_data;
  logic [191:0] opb_data;
  logic         reg_req;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         scan_en;
  logic [15:0]  scan_in;

  // Outputs of the base
  logic         base_res_valid;
  logic [255:0] base_res_data;
  logic         base_reg_ack;
  logic [31:0]  base_reg_rdata;
  logic [15:0]  base_scan_out;

  // Outputs of the patched copy
  logic         patched_res_valid;
  logic [255:0] patched_res_data;
  logic         patched_reg_ack;
  logic [31:0]  patched_reg_rdata;
  logic [15:0]  patched_scan_out;

  mxu base (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_data   (op_data),
    .opa_data  (opa_data),
    .opb_data  (opb_data),
    .res_valid (base_res_valid),
    .res_data  (base_res_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (base_reg_ack),
    .reg_rdata (base_reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (base_scan_out)
  );

  // The run script gives the patched copy's modules the prefix eco_
  eco_mxu patched (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_data   (op_data),
    .opa_data  (opa_data),
    .opb_data  (opb_data),
    .res_valid (patched_res_valid),
    .res_data  (patched_res_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (patched_reg_ack),
    .reg_rdata (patched_reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (patched_scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Copy the base's SRAM words into the patched copy. A start from random
  // flops writes different words before the first reset takes hold, and a
  // word never written since power-up is unspecified.
  event copy_memories;

  for (genvar bank = 0; bank < BANKS; bank++) begin : copy
    always @(copy_memories) begin
      patched.u_banks[bank].u_bank.u_sram.macro.memory = base.u_banks[bank].u_bank.u_sram.macro.memory;
    end
  end

  // Random numbers

  logic [63:0] random_state;

  // Step the xorshift generator
  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int numerator, int denominator);
    return below(denominator) < numerator;
  endfunction

  function automatic logic [191:0] random192();
    return {random64(), random64(), random64()};
  endfunction

  // Operations

  // Encode one operation. Every field that it does not set is random.
  function automatic logic [63:0] operation(bit [3:0] opcode);
    logic [63:0] data;
    data = random64();
    data[3:0] = opcode;
    return data;
  endfunction

  function automatic logic [63:0] gram_operation(int column);
    logic [63:0] data;
    data = operation(OPCODE_GRAM);
    data[6:4] = 3'(column);
    return data;
  endfunction

  function automatic logic [63:0] reserved_operation();
    int pick;
    pick = below(12);
    return operation(pick == 0 ? 4'd0 : 4'(4 + pick));
  endfunction

  // Pick any operation, legal or not
  function automatic logic [63:0] random_operation();
    int pick;
    pick = below(20);
    if (pick < 5) begin
      return gram_operation(below(COLUMNS));
    end
    if (pick < 6) begin
      return gram_operation(COLUMNS + below(8 - COLUMNS));
    end
    if (pick < 9) begin
      return operation(OPCODE_PIVOT);
    end
    if (pick < 12) begin
      return operation(OPCODE_ROT);
    end
    if (pick < 17) begin
      return operation(OPCODE_READ);
    end
    return reserved_operation();
  endfunction

  // Plan of the coming operations, by cycle

  bit        plan_valid [PLAN];
  bit [63:0] plan_data [PLAN];
  longint    plan_end;

  task automatic plan_operation(longint cycle, logic [63:0] data);
    plan_valid[cycle % PLAN] = 1'b1;
    plan_data[cycle % PLAN] = data;
  endtask

  // Fill the free cycles of a burst with reads
  task automatic plan_reads(longint start, int length, int numerator, int denominator);
    for (int offset = 0; offset < length; offset++) begin
      if (!plan_valid[(start + offset) % PLAN] && chance(numerator, denominator)) begin
        plan_operation(start + offset, operation(OPCODE_READ));
      end
    end
  endtask

  // Plan one burst from cycle start: idle, random, Gram tile, rotation, reads or back to back
  task automatic plan_burst(longint start);
    int kind;
    int length;
    int segments;
    int gap;
    int rotations;
    int spacing;
    int shift;
    int column;
    longint cycle;

    kind = below(6);
    case (kind)
      0: length = 1 + below(24);
      1: length = 8 + below(33);
      2: begin
        segments = 1 + below(4);
        length = 8 * segments + 2;
      end
      3: begin
        gap = 12 + below(9);
        rotations = 1 + below(3);
        spacing = 7 + below(4);
        length = gap + rotations * spacing + 1;
      end
      4: length = 8 + below(24);
      default: length = 4 + below(9);
    endcase

    for (int offset = 0; offset < length; offset++) begin
      plan_valid[(start + offset) % PLAN] = 1'b0;
    end

    case (kind)
      1: begin
        for (int offset = 0; offset < length; offset++) begin
          if (chance(1, 2)) begin
            plan_operation(start + offset, random_operation());
          end
        end
      end

      // Present the columns of each segment two cycles apart, now and then a cycle off or on another column
      2: begin
        for (int segment = 0; segment < segments; segment++) begin
          for (int index = 0; index < COLUMNS; index++) begin
            shift = 0;
            if ((segment > 0 || index > 0) && chance(1, 10)) begin
              shift = chance(1, 2) ? 1 : -1;
            end
            column = chance(1, 12) ? below(8) : index;
            cycle = start + 8 * segment + 2 * index + shift;
            if (!chance(1, 16)) begin
              plan_operation(cycle, gram_operation(column));
            end
          end
        end
        plan_reads(start, length, 1, 3);
      end

      // Present a PIVOT, then rotations from about 16 cycles on
      3: begin
        plan_operation(start, operation(OPCODE_PIVOT));
        for (int index = 0; index < rotations; index++) begin
          plan_operation(start + gap + index * spacing, operation(OPCODE_ROT));
        end
        plan_reads(start, length, 1, 3);
      end

      4: plan_reads(start, length, 2, 3);

      5: begin
        for (int offset = 0; offset < length; offset++) begin
          plan_operation(start + offset, chance(1, 4) ? gram_operation(0) : random_operation());
        end
      end

      default: ;
    endcase

    plan_end = start + length;
  endtask

  // Register requests

  bit        request_pending;
  bit        request_write;
  bit [5:0]  request_address;
  bit [31:0] request_data;
  int        request_gap;

  // Choose the next request, most often to FAULT, ID and STATUS
  task automatic choose_request();
    int pick;
    pick = below(100);
    request_data = 32'(random64());
    if (pick < 30) begin
      request_address = ADDRESS_FAULT;
      request_write = chance(1, 3);
    end else if (pick < 40) begin
      request_address = ADDRESS_ID;
      request_write = chance(1, 5);
    end else if (pick < 55) begin
      request_address = ADDRESS_STATUS;
      request_write = chance(2, 5);
    end else if (pick < 63) begin
      request_address = ADDRESS_CONTROL;
      request_write = chance(1, 2);
    end else if (pick < 71) begin
      request_address = ADDRESS_BANK_MAP0 + 6'(below(2));
      request_write = chance(1, 3);
    end else if (pick < 79) begin
      request_address = ADDRESS_TILE_BASE0 + 6'(below(2));
      request_write = chance(1, 2);
    end else begin
      request_address = 6'(8 + below(56));
      request_write = chance(1, 2);
    end
  endtask

  // Issue rules of the interface, as the cycles of the last accepted operations

  longint last_array;
  longint last_gram [COLUMNS];
  longint last_rotation;
  longint last_pivot;

  task automatic forget_operations();
    last_array = NEVER;
    last_rotation = NEVER;
    last_pivot = NEVER;
    for (int index = 0; index < COLUMNS; index++) begin
      last_gram[index] = NEVER;
    end
  endtask

  // Judge an operation presented in cycle, and return the FAULT value of its drop or 0
  function automatic bit [15:0] judge_operation(longint cycle, bit [63:0] data);
    bit [3:0] opcode;
    int       field;
    bit       broken;
    opcode = data[3:0];
    field = int'(data[6:4]);

    if (opcode == OPCODE_READ) begin
      return 16'd0;
    end

    // Drop a reserved opcode or a missing column
    if (!(opcode inside {OPCODE_GRAM, OPCODE_PIVOT, OPCODE_ROT}) || (opcode == OPCODE_GRAM && field >= COLUMNS)) begin
      return FAULT_VALID | FAULT_ILLEGAL | 16'(data[6:0]);
    end

    // Check rules I1 to I5
    broken = cycle - last_array == 1;
    if (opcode == OPCODE_GRAM) begin
      broken |= cycle - last_gram[field] < 8 || cycle - last_rotation < 8;
      if (field >= 1) begin
        broken |= last_gram[field - 1] != cycle - 2;
      end
    end
    if (opcode == OPCODE_ROT) begin
      for (int index = 0; index < COLUMNS; index++) begin
        broken |= cycle - last_gram[index] < 8;
      end
      broken |= cycle - last_rotation < 8;
      broken |= cycle - last_pivot < 16;
    end
    if (broken) begin
      return FAULT_VALID | FAULT_RULE | 16'(data[6:0]);
    end

    // Accept it
    last_array = cycle;
    case (opcode)
      OPCODE_GRAM: last_gram[field] = cycle;
      OPCODE_ROT:  last_rotation = cycle;
      default:     last_pivot = cycle;
    endcase
    return 16'd0;
  endfunction

  // FAULT reference. A drop of an operation presented in cycle t records at
  // edge t + 2, where STATUS sets its flag (MXU specification, section
  // "Fault register change"). The interface promises it only to a read 16
  // cycles on. Each edge holds the drop, the clear and the reset that act on
  // it. The bench learns of a clear from the write's acknowledge one cycle
  // after the edge, so it applies edge e in cycle e + 2.

  bit [15:0] edge_drop [EDGES];
  bit        edge_clear [EDGES];
  bit        edge_reset [EDGES];
  bit [15:0] fault_expected;

  // Counts
  longint mismatches;
  longint fault_reads;
  longint fault_reads_valid;
  longint id_reads;
  longint acks;
  longint accepted;
  longint rule_drops;
  longint illegal_drops;
  longint drops_recorded;
  longint drops_held;
  longint drops_at_clear;
  longint clears;
  longint resets;
  longint resets_of_valid;
  longint drops_lost_to_reset;
  longint drops_after_reset;
  longint drops_consecutive;
  longint scan_pulses;
  longint results;
  longint results_nonzero;
  longint status_flags [4];

  task automatic apply_edge(longint edge_index);
    int slot;
    slot = int'(edge_index % EDGES);

    // Clear on reset, keep the first drop, and take a drop at the edge of a clear
    if (edge_reset[slot]) begin
      if (fault_expected[15]) begin
        resets_of_valid++;
      end
      if (edge_drop[slot] != 16'd0) begin
        drops_lost_to_reset++;
      end
      fault_expected = 16'd0;
    end else if (edge_drop[slot] != 16'd0 && (!fault_expected[15] || edge_clear[slot])) begin
      if (edge_clear[slot]) begin
        drops_at_clear++;
      end
      drops_recorded++;
      fault_expected = edge_drop[slot];
    end else begin
      if (edge_drop[slot] != 16'd0) begin
        drops_held++;
      end
      if (edge_clear[slot]) begin
        fault_expected = 16'd0;
      end
    end
  endtask

  // Report a mismatch; expected is the base's value or the reference's
  task automatic mismatch(longint cycle, string what, string source, logic [255:0] expected, logic [255:0] patched_value);
    mismatches++;
    if (mismatches <= PRINT_LIMIT) begin
      $display("lockstep: MISMATCH in cycle %0d, %s: %s %0h, patched %0h", cycle, what, source, expected, patched_value);
    end
  endtask

  // Run

  initial begin
    longint cycles;
    longint seed;
    longint progress;
    int     reset_interval;
    int     scan_interval;
    int     reset_left;
    int     scan_left;
    int     slot;
    bit     acknowledged;
    bit     read_fault;
    bit     read_id;
    bit [31:0] rdata_mask;
    bit [15:0] drop;
    bit     coverage_hole;
    bit     reset_before;
    bit     drop_before;

    cycles = 200000;
    seed = 1;
    progress = 1000000;
    reset_interval = 2000;
    scan_interval = 5000;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("progress=%d", progress));
    void'($value$plusargs("reset_interval=%d", reset_interval));
    void'($value$plusargs("scan_interval=%d", scan_interval));
    random_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 ^ 64'hD1B5_4A32_D192_ED03;
    $display("lockstep: seed %0d, %0d cycles, a reset every %0d and a scan pulse every %0d cycles on average",
             seed, cycles, reset_interval, scan_interval);

    forget_operations();
    plan_end = 0;
    request_pending = 1'b0;
    request_gap = 2;
    fault_expected = 16'd0;
    for (int index = 0; index < EDGES; index++) begin
      edge_drop[index] = 16'd0;
      edge_clear[index] = 1'b0;
      edge_reset[index] = 1'b0;
    end
    for (int index = 0; index < PLAN; index++) begin
      plan_valid[index] = 1'b0;
    end
    for (int flag = 0; flag < 4; flag++) begin
      status_flags[flag] = 0;
    end
    reset_left = INITIAL_RESET;
    reset_before = 1'b1;
    drop_before = 1'b0;
    scan_left = 0;

    for (longint cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(posedge clk);
        #1;
      end

      // Compare every output; only FAULT reads and ID bit 8 may differ
      acknowledged = base_reg_ack;
      read_fault = acknowledged && request_pending && !request_write && request_address == ADDRESS_FAULT;
      read_id = acknowledged && request_pending && !request_write && request_address == ADDRESS_ID;
      rdata_mask = read_fault ? 32'd0 : read_id ? ~ID_REVISION_BIT : 32'hFFFF_FFFF;
      if (cycle == COMPARE_FROM - 1) begin
        -> copy_memories;
      end
      if (cycle >= COMPARE_FROM) begin
        if (patched_res_valid !== base_res_valid) begin
          mismatch(cycle, "res_valid", "base", 256'(base_res_valid), 256'(patched_res_valid));
        end
        if (patched_res_data !== base_res_data) begin
          mismatch(cycle, "res_data", "base", base_res_data, patched_res_data);
        end
        if (patched_reg_ack !== base_reg_ack) begin
          mismatch(cycle, "reg_ack", "base", 256'(base_reg_ack), 256'(patched_reg_ack));
        end
        if ((patched_reg_rdata & rdata_mask) !== (base_reg_rdata & rdata_mask)) begin
          mismatch(cycle, $sformatf("reg_rdata of address %02h", request_address), "base", 256'(base_reg_rdata),
                   256'(patched_reg_rdata));
        end
        if (patched_scan_out !== base_scan_out) begin
          mismatch(cycle, "scan_out", "base", 256'(base_scan_out), 256'(patched_scan_out));
        end
        if (acknowledged && !request_pending) begin
          mismatch(cycle, "reg_ack without a request", "base", 256'(base_reg_ack), 256'(patched_reg_ack));
        end
      end

      // Check each copy's own ID and the base's undefined address 0x03
      if (read_id && base_reg_rdata !== ID_BASE) begin
        mismatch(cycle, "base ID read", "expected", 256'(ID_BASE), 256'(base_reg_rdata));
      end
      if (read_id && patched_reg_rdata !== ID_PATCHED) begin
        mismatch(cycle, "ID read", "expected", 256'(ID_PATCHED), 256'(patched_reg_rdata));
      end
      if (read_fault && base_reg_rdata !== 32'd0) begin
        mismatch(cycle, "base read of undefined address 03", "expected", 256'd0, 256'(base_reg_rdata));
      end

      // Apply a write to FAULT at the edge before its acknowledge, then the edge that a read accepted two cycles ago sees
      if (acknowledged && request_pending && request_write && request_address == ADDRESS_FAULT) begin
        edge_clear[(cycle - 1) % EDGES] = 1'b1;
        clears++;
      end
      if (cycle >= 2) begin
        apply_edge(cycle - 2);
      end

      // Check a FAULT read against the reference
      if (read_fault) begin
        if (patched_reg_rdata !== {16'd0, fault_expected}) begin
          mismatch(cycle, "FAULT read", "reference", 256'(fault_expected), 256'(patched_reg_rdata));
        end
        fault_reads++;
        if (fault_expected[15]) begin
          fault_reads_valid++;
        end
      end
      if (read_id) begin
        id_reads++;
      end

      // Count the results and the STATUS flags seen
      if (base_res_valid) begin
        results++;
        if (base_res_data != 256'd0) begin
          results_nonzero++;
        end
      end
      if (acknowledged && request_pending && !request_write && request_address == ADDRESS_STATUS) begin
        for (int flag = 0; flag < 4; flag++) begin
          status_flags[flag] += longint'(base_reg_rdata[flag]);
        end
      end

      // Close the request; the next may come in this cycle, which the block ignores
      if (acknowledged && request_pending) begin
        acks++;
        request_pending = 1'b0;
        request_gap = chance(1, 3) ? 0 : 1 + below(6);
      end

      // Drive the reset
      if (reset_left == 0 && cycle >= 4 && chance(1, reset_interval)) begin
        reset_left = 1 + below(3);
        resets++;
      end
      rst_n = reset_left == 0;
      if (reset_left > 0) begin
        reset_left--;
      end

      // Drive the operation port, with random data on idle fields
      if (plan_end <= cycle) begin
        plan_burst(cycle);
      end
      slot = int'(cycle % PLAN);
      op_valid = plan_valid[slot];
      op_data = plan_valid[slot] ? plan_data[slot] : random64();
      plan_valid[slot] = 1'b0;
      opa_data = random192();
      opb_data = random192();

      // Drive the register port, holding a request until its acknowledge
      if (!request_pending) begin
        if (request_gap > 0) begin
          request_gap--;
        end else begin
          choose_request();
          request_pending = 1'b1;
        end
      end
      reg_req = request_pending;
      if (request_pending) begin
        reg_write = request_write;
        reg_addr = request_address;
        reg_wdata = request_data;
      end else begin
        reg_write = chance(1, 2);
        reg_addr = 6'(random64());
        reg_wdata = 32'(random64());
      end

      // Drive the scan enable in short pulses
      if (scan_left == 0 && chance(1, scan_interval)) begin
        scan_left = 1 + below(4);
        scan_pulses++;
      end
      scan_en = scan_left > 0;
      if (scan_left > 0) begin
        scan_left--;
      end
      scan_in = 16'(random64());

      // Record this cycle in the reference
      slot = int'((cycle + 2) % EDGES);
      edge_drop[slot] = 16'd0;
      edge_clear[slot] = 1'b0;
      edge_reset[slot] = 1'b0;
      if (!rst_n) begin
        edge_reset[(cycle + 1) % EDGES] = 1'b1;
        forget_operations();
      end else if (op_valid) begin
        drop = judge_operation(cycle, op_data);
        edge_drop[slot] = drop;
        if (drop != 16'd0 && reset_before) begin
          drops_after_reset++;
        end
        if (drop != 16'd0 && drop_before) begin
          drops_consecutive++;
        end
        if (drop[8]) begin
          rule_drops++;
        end else if (drop[9]) begin
          illegal_drops++;
        end else if (op_data[3:0] != OPCODE_READ) begin
          accepted++;
        end
      end

      reset_before = !rst_n;
      drop_before = rst_n && op_valid && edge_drop[slot] != 16'd0;

      if ((cycle + 1) % progress == 0) begin
        $display("lockstep: seed %0d, cycle %0d of %0d, %0d FAULT reads, %0d ID reads, %0d mismatches",
                 seed, cycle + 1, cycles, fault_reads, id_reads, mismatches);
      end
    end

    // Report what the run covered
    $display("lockstep: seed %0d, %0d array operations accepted, %0d dropped by a rule, %0d illegal",
             seed, accepted, rule_drops, illegal_drops);
    $display("lockstep: seed %0d, FAULT recorded %0d drops, held %0d, took %0d at the edge of a clear, %0d clears",
             seed, drops_recorded, drops_held, drops_at_clear, clears);
    $display("lockstep: seed %0d, %0d drops in the cycle after the previous one, %0d in the first cycle after a reset, %0d lost to a reset",
             seed, drops_consecutive, drops_after_reset, drops_lost_to_reset);
    $display("lockstep: seed %0d, %0d resets, %0d of them with FAULT valid, %0d scan pulses, %0d acknowledges",
             seed, resets, resets_of_valid, scan_pulses, acks);
    $display("lockstep: seed %0d, %0d FAULT reads, %0d of them valid, %0d ID reads",
             seed, fault_reads, fault_reads_valid, id_reads);
    $display("lockstep: seed %0d, %0d results, %0d of them not zero, STATUS reads with overrun %0d, bank_conflict %0d, read_conflict %0d, illegal %0d",
             seed, results, results_nonzero, status_flags[0], status_flags[1], status_flags[2], status_flags[3]);

    // Fail a long run that missed a case
    coverage_hole = accepted == 0 || rule_drops == 0 || illegal_drops == 0
                 || drops_held == 0 || drops_at_clear == 0 || drops_consecutive == 0
                 || drops_after_reset == 0 || drops_lost_to_reset == 0 || resets_of_valid == 0
                 || fault_reads_valid == 0 || scan_pulses == 0 || results_nonzero == 0
                 || status_flags[1] == 0 || status_flags[2] == 0;
    if (cycles >= COVERAGE_CYCLES && coverage_hole) begin
      $display("lockstep: seed %0d FAIL, a case above was never reached", seed);
      $fatal(1);
    end
    if (mismatches != 0) begin
      $display("lockstep: seed %0d FAIL, %0d mismatches in %0d cycles", seed, mismatches, cycles);
      $fatal(1);
    end
    $display("lockstep: seed %0d PASS, %0d cycles, %0d FAULT reads, %0d ID reads compared",
             seed, cycles, fault_reads, id_reads);
    $finish;
  end

endmodule
