// Clock-gating testbench of mxu

`timescale 1ns/1ps

module mxu_gating_tb;

  localparam int COLUMNS = 4;
  localparam int BANKS = 16;
  localparam int LANES = 4;
  localparam int RESET_CYCLES = 8;
  localparam int CYCLE_LIMIT = 1024;
  localparam int PRINT_LIMIT = 20;
  localparam int WATCHDOG_MARGIN = 100;
  localparam int ACK_LATENCY = 2;

  // Gates, by index
  localparam int OPERAND = 0;
  localparam int ROTATION = 1;
  localparam int RESULT = 2;
  localparam int FIRST_BANK = 3;
  localparam int FIRST_COLUMN = FIRST_BANK + BANKS;
  localparam int GATES = FIRST_COLUMN + COLUMNS;

  // Expectation of one gate at one edge
  localparam byte FORBID = 0;
  localparam byte ALLOW = 1;
  localparam byte REQUIRE = 2;

  // Edges after the cycle t in which an operation is presented. A column
  // loads product 7 at edge t + 10 and clears product_valid at t + 11. A bank
  // takes product 0 into its crossbar register at t + 4 and writes product 7
  // to the SRAM at t + 14. A READ clears bank_hit at t + 3 and res_valid at
  // t + 6. A PIVOT is in flight for at most 10 edges.
  localparam int COLUMN_LAST_EDGE = 11;
  localparam int BANK_FIRST_EDGE = 4;
  localparam int BANK_LAST_EDGE = 14;
  localparam int READ_BANK_LAST_EDGE = 3;
  localparam int RESULT_LAST_EDGE = 6;
  localparam int PIVOT_LAST_EDGE = 10;
  localparam int PIVOT_TO_ROTATION = 16;

  // Product k of a GRAM presented in cycle t takes its bank's read port at
  // edge t + 5 + k, and a READ presented in cycle u samples it at edge u + 2.
  localparam int ACCUMULATE_READ_EDGE = 5;
  localparam int READ_SAMPLE_EDGE = 2;
  localparam int LAST_PRODUCT = 7;
  localparam int EVENT_VISIBLE = 16;

  // Scan window inside a busy stretch, from its first operation
  localparam int BUSY_SCAN_START = 3;
  localparam int BUSY_SCAN_CYCLES = 10;

  localparam int MIDDLE_RESET_CYCLES = 2;

  localparam bit [3:0] OPCODE_GRAM = 4'd1;
  localparam bit [3:0] OPCODE_PIVOT = 4'd2;
  localparam bit [3:0] OPCODE_ROT = 4'd3;
  localparam bit [3:0] OPCODE_READ = 4'd4;
  localparam bit [3:0] OPCODE_RESERVED = 4'd15;

  localparam bit [5:0] ADDRESS_ID = 6'h00;
  localparam bit [5:0] ADDRESS_CONTROL = 6'h01;
  localparam bit [5:0] ADDRESS_STATUS = 6'h02;
  localparam bit [5:0] ADDRESS_BANK_MAP1 = 6'h05;
  localparam bit [5:0] ADDRESS_TILE_BASE1 = 6'h07;
  localparam bit [5:0] ADDRESS_UNDEFINED = 6'h2A;
  localparam bit [31:0] ID_VALUE = 32'h4D58_0004;
  localparam bit [15:0] BANK_MAP0_RESET = 16'hC840;
  localparam bit [15:0] BANK_MAP1_RESET = 16'hD951;
  localparam bit [15:0] BANK_MAP1_TOP = 16'hFB73;
  localparam bit [31:0] STATUS_READ_CONFLICT = 32'h0000_0004;
  localparam bit [31:0] STATUS_ILLEGAL = 32'h0000_0008;
  localparam bit [31:0] STATUS_ALL = 32'h0000_000F;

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

  mxu dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_data(op_data),
    .opa_data(opa_data),
    .opb_data(opb_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Edges of every gate, counted by the probes bound into the gate cells
  int edge_total [GATES];

  // Find the gate of a probe from its instance path
  function automatic int gate_index(string path);
    int open_at;
    int number;

    number = -1;
    open_at = -1;
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == "[" && number < 0) begin
        open_at = index;
      end
      if (path[index] == "]" && open_at >= 0 && number < 0) begin
        number = path.substr(open_at + 1, index - 1).atoi();
      end
    end
    if (has_text(path, "operand_gate")) begin
      return OPERAND;
    end
    if (has_text(path, "u_rotation")) begin
      return ROTATION;
    end
    if (has_text(path, "u_result")) begin
      return RESULT;
    end
    if (has_text(path, "u_banks") && number >= 0 && number < BANKS) begin
      return FIRST_BANK + number;
    end
    if (has_text(path, "column_slice") && number >= 0 && number < COLUMNS) begin
      return FIRST_COLUMN + number;
    end
    $display("ERROR: no gate known for the probe %s", path);
    $display("BENCH FAIL");
    $finish;
    return 0;
  endfunction

  function automatic bit has_text(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Count one edge of a gate
  function automatic void record_edge(int gate);
    edge_total[gate]++;
  endfunction

  // Schedule by cycle

  bit rst_low_at [CYCLE_LIMIT];
  bit scan_at [CYCLE_LIMIT];
  bit op_valid_at [CYCLE_LIMIT];
  bit [63:0] op_data_at [CYCLE_LIMIT];
  int seed_at [CYCLE_LIMIT];
  bit req_at [CYCLE_LIMIT];
  bit req_write_at [CYCLE_LIMIT];
  bit [5:0] req_address_at [CYCLE_LIMIT];
  bit [31:0] req_wdata_at [CYCLE_LIMIT];
  bit ack_expected_at [CYCLE_LIMIT];
  bit [31:0] ack_rdata_at [CYCLE_LIMIT];
  byte expectation [GATES][CYCLE_LIMIT];

  // Check groups and pivots
  string group_names[$];
  int group_firsts[$];
  int group_lasts[$];
  int pivot_cycles[$];

  // Run state
  int edges_at [GATES][CYCLE_LIMIT];
  int previous_total [GATES];
  bit [15:0] bank_map [2];
  int cursor;
  int end_cycle;
  int cycle;
  int errors;
  int group_errors;
  real period_ns;
  real high_ns;
  real low_ns;
  real sample_margin_ns;
  string test_name;

  // Names of the gates

  function automatic string gate_name(int gate);
    if (gate == OPERAND) begin
      return "operand";
    end
    if (gate == ROTATION) begin
      return "rotation";
    end
    if (gate == RESULT) begin
      return "result";
    end
    if (gate < FIRST_COLUMN) begin
      return $sformatf("bank %0d", gate - FIRST_BANK);
    end
    return $sformatf("column %0d", gate - FIRST_COLUMN);
  endfunction

  // Failure reports

  function automatic void report_error(string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == PRINT_LIMIT + 1) begin
      $display("further errors are counted but not printed");
    end
  endfunction

  // Expectations

  function automatic void expect_edges(int gate, int first, int last, byte level);
    for (int edge_cycle = first; edge_cycle <= last; edge_cycle++) begin
      if (edge_cycle >= 0 && edge_cycle < CYCLE_LIMIT && level > expectation[gate][edge_cycle]) begin
        expectation[gate][edge_cycle] = level;
      end
    end
  endfunction

  function automatic void expect_every_gate(int edge_cycle, bit with_operand);
    for (int gate = 0; gate < GATES; gate++) begin
      if (with_operand || gate != OPERAND) begin
        expect_edges(gate, edge_cycle, edge_cycle, REQUIRE);
      end
    end
  endfunction

  function automatic int column_bank(bit set, int column);
    return int'(bank_map[set][4 * column +: 4]);
  endfunction

  // Mark the edges that an accepted operation gives, presented in cycle t
  function automatic void expect_operation(int t, bit [63:0] data);
    bit [3:0] opcode;
    int column;
    bit set;
    opcode = data[3:0];
    column = int'(data[6:4]);
    set = data[8];
    case (opcode)
      OPCODE_GRAM: begin
        if (column < COLUMNS) begin
          expect_edges(FIRST_COLUMN + column, t + 1, t + COLUMN_LAST_EDGE, REQUIRE);
          expect_edges(FIRST_BANK + column_bank(set, column), t + BANK_FIRST_EDGE, t + BANK_LAST_EDGE, REQUIRE);
        end
      end
      OPCODE_PIVOT: begin
        expect_edges(ROTATION, t + 1, t + PIVOT_LAST_EDGE, ALLOW);
        pivot_cycles.push_back(t);
      end
      OPCODE_ROT: begin
        for (int index = 0; index < COLUMNS; index++) begin
          expect_edges(FIRST_COLUMN + index, t + 1, t + COLUMN_LAST_EDGE, REQUIRE);
          expect_edges(FIRST_BANK + column_bank(set, index), t + BANK_FIRST_EDGE, t + BANK_LAST_EDGE, REQUIRE);
        end
      end
      OPCODE_READ: begin
        expect_edges(RESULT, t + 1, t + RESULT_LAST_EDGE, REQUIRE);
        for (int lane = 0; lane < LANES; lane++) begin
          expect_edges(FIRST_BANK + 4 * lane + int'(data[16 + 2 * lane +: 2]), t + 1, t + READ_BANK_LAST_EDGE,
                       REQUIRE);
        end
      end
      default: ;
    endcase
  endfunction

  // Operation encoding

  function automatic bit [191:0] operand_pattern(int seed);
    bit [191:0] value;
    for (int element = 0; element < 8; element++) begin
      value[24 * element +: 24] = 24'((seed + 1) * 24'h0A3_1C5 + element * 24'h135_07B);
    end
    return value;
  endfunction

  function automatic bit [63:0] gram_operation(int column, bit start, bit set, int offset);
    bit [63:0] data;
    data = '0;
    data[3:0] = OPCODE_GRAM;
    data[6:4] = 3'(column);
    data[7] = start;
    data[8] = set;
    data[15:9] = 7'(offset);
    return data;
  endfunction

  function automatic bit [63:0] pivot_operation(int pivot);
    bit [63:0] data;
    data = '0;
    data[3:0] = OPCODE_PIVOT;
    data[6:4] = 3'(pivot);
    return data;
  endfunction

  function automatic bit [63:0] rotation_operation(bit set, int offset);
    bit [63:0] data;
    data = '0;
    data[3:0] = OPCODE_ROT;
    data[8] = set;
    data[15:9] = 7'(offset);
    return data;
  endfunction

  // Read one word; member[l] picks bank 4l + member[l] in lane l
  function automatic bit [63:0] read_operation(int word, int member [LANES]);
    bit [63:0] data;
    data = '0;
    data[3:0] = OPCODE_READ;
    data[15:9] = 7'(word);
    for (int lane = 0; lane < LANES; lane++) begin
      data[16 + 2 * lane +: 2] = 2'(member[lane]);
    end
    return data;
  endfunction

  function automatic bit [63:0] read_members(int word, int first, int second, int third, int fourth);
    int member [LANES];
    member[0] = first;
    member[1] = second;
    member[2] = third;
    member[3] = fourth;
    return read_operation(word, member);
  endfunction

  // Schedule steps, each from the cursor onward

  function automatic bit room(int count);
    if (cursor + count > CYCLE_LIMIT) begin
      report_error("the schedule is longer than the bench's cycle limit");
      return 0;
    end
    return 1;
  endfunction

  function automatic void add_idle(int count);
    if (room(count)) begin
      cursor += count;
    end
  endfunction

  // Present one operation. One in a reset cycle is not sampled, so only
  // the operand gate sees it.
  function automatic void add_operation(bit [63:0] data, int seed);
    if (!room(1)) begin
      return;
    end
    op_valid_at[cursor] = 1;
    op_data_at[cursor] = data;
    seed_at[cursor] = seed;
    expect_edges(OPERAND, cursor, cursor, REQUIRE);
    if (!rst_low_at[cursor]) begin
      expect_operation(cursor, data);
    end
    cursor++;
  endfunction

  // Present columns 0 to 3 of one Gram segment, two cycles apart
  function automatic void add_gram_segment(bit start, bit set, int offset, int seed);
    for (int column = 0; column < COLUMNS; column++) begin
      add_operation(gram_operation(column, start, set, offset), seed + column);
      add_idle(1);
    end
  endfunction

  // Hold one register request until its acknowledge, two cycles later
  function automatic void add_register(bit write, bit [5:0] address, bit [31:0] wdata, bit [31:0] rdata);
    if (!room(ACK_LATENCY + 1)) begin
      return;
    end
    for (int index = 0; index <= ACK_LATENCY; index++) begin
      req_at[cursor + index] = 1;
      req_write_at[cursor + index] = write;
      req_address_at[cursor + index] = address;
      req_wdata_at[cursor + index] = wdata;
    end
    ack_expected_at[cursor + ACK_LATENCY] = 1;
    ack_rdata_at[cursor + ACK_LATENCY] = write ? '0 : rdata;
    cursor += ACK_LATENCY + 1;
  endfunction

  // Hold rst_n low from the cursor. The cursor stays at the first low cycle,
  // so that an operation can fall in a reset cycle. Every gate with reset in
  // its enable gives an edge at the end of the cycle after each low cycle.
  // The result gate also takes rst_n from the pin, so it gives an edge at the
  // end of each low cycle too.
  function automatic void add_reset(int count);
    if (!room(count)) begin
      return;
    end
    for (int index = 0; index < count; index++) begin
      rst_low_at[cursor + index] = 1;
      expect_edges(RESULT, cursor + index, cursor + index, REQUIRE);
      expect_every_gate(cursor + index + 1, 0);
    end

    // Return the bank maps to their reset values
    bank_map[0] = BANK_MAP0_RESET;
    bank_map[1] = BANK_MAP1_RESET;
  endfunction

  function automatic void add_scan(int count);
    if (!room(count)) begin
      return;
    end
    mark_scan(cursor, count);
    cursor += count;
  endfunction

  // Hold scan_en high in count cycles from cycle first. The cursor does not
  // move, so that operations can fall in the window.
  function automatic void mark_scan(int first, int count);
    if (first + count > CYCLE_LIMIT) begin
      report_error("the scan window ends past the bench's cycle limit");
      return;
    end
    for (int index = 0; index < count; index++) begin
      scan_at[first + index] = 1;
      expect_every_gate(first + index, 1);
    end
  endfunction

  // Drop the edges still expected for operations that a reset abandons. Every
  // gate but the operand gate must stand still after the last reset edge.
  function automatic void abandon_operations(int last_reset_edge);
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate != OPERAND) begin
        for (int edge_cycle = last_reset_edge + 1; edge_cycle < CYCLE_LIMIT; edge_cycle++) begin
          expectation[gate][edge_cycle] = FORBID;
        end
      end
    end
  endfunction

  // Present a GRAM on a column of set 0 and a READ of its bank that samples
  // the read port at the edge of the column's last product, so that the READ
  // loses the bank. The bank's event_read_conflict is then set together with
  // lookup_valid, so it never opens the gate alone.
  function automatic void add_conflicting_read(int column, int offset, int seed);
    int bank;
    int member [LANES];
    bank = column_bank(0, column);
    for (int lane = 0; lane < LANES; lane++) begin
      member[lane] = 0;
    end
    member[bank / 4] = bank % 4;
    add_operation(gram_operation(column, 1, 0, offset), seed);
    add_idle(ACCUMULATE_READ_EDGE + LAST_PRODUCT - READ_SAMPLE_EDGE - 1);
    add_operation(read_operation(offset, member), seed + 1);
  endfunction

  // Present a Gram segment with a READ of members 1 and 2 in each free cycle,
  // then a PIVOT
  function automatic void add_busy_stretch(bit set, int offset, int seed);
    for (int column = 0; column < COLUMNS; column++) begin
      add_operation(gram_operation(column, 1, set, offset), seed + column);
      add_operation(read_members(offset + column, 1, 2, 1, 2), seed + COLUMNS + column);
    end
    add_operation(pivot_operation(5), seed + 2 * COLUMNS);
  endfunction

  function automatic void start_group(string name);
    group_names.push_back(name);
    group_firsts.push_back(cursor);
  endfunction

  function automatic void finish_group();
    group_lasts.push_back(cursor - 1);
  endfunction

  // Sequence of checks

  function automatic void build_schedule();
    cursor = 0;

    // Check the initial reset. State is random before the first edge.
    start_group("initial reset");
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate != OPERAND) begin
        expect_edges(gate, 0, 0, ALLOW);
      end
    end
    add_reset(RESET_CYCLES);
    add_idle(RESET_CYCLES + 1);
    finish_group();

    start_group("idle after reset");
    add_idle(64);
    finish_group();

    // Write and read registers
    start_group("register port");
    add_register(0, ADDRESS_ID, '0, ID_VALUE);
    add_register(1, ADDRESS_BANK_MAP1, 32'(BANK_MAP1_TOP), '0);
    bank_map[1] = BANK_MAP1_TOP;
    add_register(0, ADDRESS_BANK_MAP1, '0, 32'(BANK_MAP1_TOP));
    add_register(1, ADDRESS_TILE_BASE1, 32'h0000_0020, '0);
    add_register(1, ADDRESS_CONTROL, 32'h0000_000C, '0);
    add_register(0, ADDRESS_UNDEFINED, '0, '0);
    add_idle(8);
    finish_group();

    // Run Gram segments on both register sets
    start_group("gram-only stretch");
    add_gram_segment(1, 0, 0, 0);
    add_gram_segment(0, 0, 0, 10);
    add_gram_segment(1, 1, 3, 20);
    add_idle(BANK_LAST_EDGE);
    finish_group();

    start_group("pivot");
    add_operation(pivot_operation(3), 30);
    add_idle(PIVOT_TO_ROTATION);
    finish_group();

    start_group("rotation");
    add_operation(rotation_operation(0, 40), 40);
    add_idle(BANK_LAST_EDGE + 2);
    finish_group();

    // Read every bank, one READ at a time
    start_group("reads one at a time");
    for (int member = 0; member < 4; member++) begin
      add_operation(read_members(5 + member, member, member, member, member), 50 + member);
      add_idle(RESULT_LAST_EDGE + 3);
    end
    finish_group();

    start_group("reads back to back");
    for (int member = 0; member < 4; member++) begin
      add_operation(read_members(9 + member, member, member, member, member), 60 + member);
    end
    add_operation(read_members(13, 2, 1, 3, 0), 64);
    add_idle(RESULT_LAST_EDGE + 3);
    finish_group();

    // Read members 1 and 2 in the free cycles of a set 0 segment
    start_group("gram with reads between");
    for (int column = 0; column < COLUMNS; column++) begin
      add_operation(gram_operation(column, 1, 0, 12), 70 + column);
      add_operation(read_members(column, 1, 2, 1, 2), 80 + column);
    end
    add_idle(BANK_LAST_EDGE + 2);
    finish_group();

    start_group("pivot after pivot");
    add_operation(pivot_operation(0), 90);
    add_idle(3);
    add_operation(pivot_operation(7), 91);
    add_idle(PIVOT_LAST_EDGE + 6);
    finish_group();

    start_group("status read");
    add_register(0, ADDRESS_STATUS, '0, '0);
    add_idle(4);
    finish_group();

    start_group("long wait");
    add_idle(400);
    finish_group();

    start_group("scan shift");
    add_scan(16);
    add_idle(16);
    finish_group();

    // Reset with a READ in one reset cycle, then a reset of one cycle
    start_group("reset of three cycles");
    add_reset(3);
    add_idle(1);
    add_operation(read_members(0, 0, 0, 0, 0), 95);
    add_idle(17);
    finish_group();

    start_group("reset of one cycle");
    add_reset(1);
    add_idle(17);
    finish_group();

    // Present operations that the sequencer drops as illegal
    start_group("dropped operations");
    add_operation({60'd0, OPCODE_RESERVED}, 100);
    add_idle(3);
    add_operation(gram_operation(7, 1, 0, 0), 101);
    add_idle(BANK_LAST_EDGE + 2);
    add_register(0, ADDRESS_STATUS, '0, STATUS_ILLEGAL);
    add_idle(4);
    finish_group();

    // Let a READ lose a bank to an accumulate, then find read_conflict set
    start_group("read against accumulate");
    add_register(1, ADDRESS_STATUS, STATUS_ALL, '0);
    add_conflicting_read(0, 20, 110);
    add_idle(EVENT_VISIBLE - 1);
    add_register(0, ADDRESS_STATUS, '0, STATUS_READ_CONFLICT);
    add_register(1, ADDRESS_STATUS, STATUS_READ_CONFLICT, '0);
    add_idle(4);
    finish_group();

    // Reset with every unit busy, then present operations from the first
    // cycle with rst_n high
    start_group("reset in mid-operation");
    add_busy_stretch(0, 60, 120);
    add_idle(1);
    add_reset(MIDDLE_RESET_CYCLES);
    abandon_operations(cursor + MIDDLE_RESET_CYCLES);
    add_idle(MIDDLE_RESET_CYCLES);
    finish_group();

    start_group("operations right out of reset");
    add_operation(gram_operation(0, 1, 0, 70), 130);
    add_operation(read_members(3, 0, 0, 0, 0), 131);
    add_idle(BANK_LAST_EDGE + 2);
    finish_group();

    // Shift with every unit busy
    start_group("scan shift while busy");
    mark_scan(cursor + BUSY_SCAN_START, BUSY_SCAN_CYCLES);
    add_busy_stretch(1, 40, 140);
    add_idle(BANK_LAST_EDGE + 2);
    finish_group();

    end_cycle = cursor - 1;
  endfunction

  // Per-cycle checks

  function automatic void check_edges();
    for (int gate = 0; gate < GATES; gate++) begin
      int count;
      count = edge_total[gate] - previous_total[gate];
      previous_total[gate] = edge_total[gate];
      edges_at[gate][cycle] = count;
      if (count > 1) begin
        report_error($sformatf("%s gate gave %0d edges in one cycle", gate_name(gate), count));
      end
      if (count != 0 && expectation[gate][cycle] == FORBID) begin
        report_error($sformatf("%s gate clocked while idle", gate_name(gate)));
      end
      if (count == 0 && expectation[gate][cycle] == REQUIRE) begin
        report_error($sformatf("%s gate not clocked while active", gate_name(gate)));
      end
    end
  endfunction

  function automatic void check_register_port();
    if (ack_expected_at[cycle] && reg_ack !== 1'b1) begin
      report_error($sformatf("no reg_ack for the request to address %02h", req_address_at[cycle]));
    end
    if (ack_expected_at[cycle] && reg_ack === 1'b1 && reg_rdata !== ack_rdata_at[cycle]) begin
      report_error($sformatf("register %02h read %h, expected %h", req_address_at[cycle], reg_rdata,
                             ack_rdata_at[cycle]));
    end
  endfunction

  // Group report

  // Describe the edges of one class of gates
  function automatic string class_summary(string noun, int first_gate, int count, int sums [GATES]);
    string text;
    bit same;
    same = 1;
    for (int gate = first_gate; gate < first_gate + count; gate++) begin
      if (sums[gate] != sums[first_gate]) begin
        same = 0;
      end
    end
    if (same && sums[first_gate] != 0) begin
      return $sformatf(", every %s %0d", noun, sums[first_gate]);
    end
    text = "";
    for (int gate = first_gate; gate < first_gate + count; gate++) begin
      if (sums[gate] != 0) begin
        text = {text, $sformatf(", %s %0d", gate_name(gate), sums[gate])};
      end
    end
    return text;
  endfunction

  // Check the PIVOT counts and print the group's edges
  function automatic void report_group(int group);
    int sums [GATES];
    int first;
    int last;
    string text;
    first = group_firsts[group];
    last = group_lasts[group];
    for (int gate = 0; gate < GATES; gate++) begin
      sums[gate] = 0;
      for (int edge_cycle = first; edge_cycle <= last; edge_cycle++) begin
        sums[gate] += edges_at[gate][edge_cycle];
      end
    end

    // Require an edge for every PIVOT
    while (pivot_cycles.size() > 0 && pivot_cycles[0] + PIVOT_LAST_EDGE <= last) begin
      int pivot;
      int count;
      pivot = pivot_cycles.pop_front();
      count = 0;
      for (int edge_cycle = pivot + 1; edge_cycle <= pivot + PIVOT_LAST_EDGE; edge_cycle++) begin
        count += edges_at[ROTATION][edge_cycle];
      end
      if (count == 0) begin
        report_error($sformatf("rotation gate gave no edge for the PIVOT of cycle %0d", pivot));
      end
    end

    // Print the edges
    text = "";
    for (int gate = OPERAND; gate <= RESULT; gate++) begin
      if (sums[gate] != 0) begin
        text = {text, $sformatf(", %s %0d", gate_name(gate), sums[gate])};
      end
    end
    text = {text, class_summary("bank", FIRST_BANK, BANKS, sums)};
    text = {text, class_summary("column", FIRST_COLUMN, COLUMNS, sums)};
    if (text == "") begin
      text = ", no edge on any gate";
    end
    $display("gating: %s, cycles %0d to %0d%s, %s", group_names[group], first, last, text,
             (errors == group_errors) ? "ok" : $sformatf("%0d errors", errors - group_errors));
    group_errors = errors;
  endfunction

  // End of run

  function automatic void finish_bench();
    $display("summary: %0d errors in %0d cycles", errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Run

  task automatic run();
    int group;

    // Read plusargs
    period_ns = 1.01725;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    high_ns = period_ns / 2.0;
    low_ns = period_ns - high_ns;
    sample_margin_ns = period_ns / 20.0;
    if (test_name != "gating") begin
      report_error({"unknown test '", test_name, "', the bench runs +test=gating"});
      finish_bench();
    end
    build_schedule();
    $display("gating: clock period %0.5f ns, %0d gates, cycles 0 to %0d", period_ns, GATES, end_cycle);

    // Start the watchdog
    fork
      begin
        #((end_cycle + 1 + WATCHDOG_MARGIN) * period_ns);
        report_error("watchdog expired");
        finish_bench();
      end
    join_none

    // Drive at the falling edge, sample before the rising edge
    group = 0;
    for (cycle = 0; cycle <= end_cycle; cycle++) begin
      rst_n = !rst_low_at[cycle];
      scan_en = scan_at[cycle];
      op_valid = op_valid_at[cycle];
      op_data = op_data_at[cycle];
      opa_data = op_valid_at[cycle] ? operand_pattern(seed_at[cycle]) : '0;
      opb_data = op_valid_at[cycle] ? operand_pattern(seed_at[cycle] + 7) : '0;
      reg_req = req_at[cycle];
      reg_write = req_write_at[cycle];
      reg_addr = req_address_at[cycle];
      reg_wdata = req_wdata_at[cycle];
      #(low_ns - sample_margin_ns);
      check_register_port();
      #(sample_margin_ns);
      clk = 1;
      #(high_ns);
      check_edges();
      clk = 0;
      while (group < group_lasts.size() && group_lasts[group] == cycle) begin
        report_group(group);
        group++;
      end
    end
    finish_bench();
  endtask

  initial begin
    clk = 0;
    rst_n = 0;
    op_valid = 0;
    op_data = '0;
    opa_data = '0;
    opb_data = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    group_errors = 0;
    bank_map[0] = BANK_MAP0_RESET;
    bank_map[1] = BANK_MAP1_RESET;

    // Clear the schedule
    for (int index = 0; index < CYCLE_LIMIT; index++) begin
      rst_low_at[index] = 0;
      scan_at[index] = 0;
      op_valid_at[index] = 0;
      op_data_at[index] = '0;
      seed_at[index] = 0;
      req_at[index] = 0;
      req_write_at[index] = 0;
      req_address_at[index] = '0;
      req_wdata_at[index] = '0;
      ack_expected_at[index] = 0;
      ack_rdata_at[index] = '0;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      previous_total[gate] = edge_total[gate];
      for (int index = 0; index < CYCLE_LIMIT; index++) begin
        expectation[gate][index] = FORBID;
        edges_at[gate][index] = 0;
      end
    end
    run();
  end

endmodule
