diff --git a/design.json b/design.json
index 51c0829..3394956 100644
--- a/design.json
+++ b/design.json
@@ -4,6 +4,8 @@
     "rtl/mxu_clock_gate.sv",
     "rtl/mxu_sram_128x64.sv",
     "rtl/mxu_revision_bit.sv",
+    "rtl/mxu_revision_bit_set.sv",
+    "rtl/mxu_fault.sv",
     "rtl/mxu_regs.sv",
     "rtl/mxu_sequencer.sv",
     "rtl/mxu_rsqrt.sv",
@@ -26,7 +28,7 @@
     "data": ["tests/cases"],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload", "+test=rotation", "+test=hazards", "+test=regs", "+test=reset"]
+    "plusargs": ["+test=workload", "+test=rotation", "+test=hazards", "+test=regs", "+test=reset", "+test=fault"]
   },
   "spec": "doc/specification.rst",
   "model": "model/mxu_model.py",
diff --git a/design_1106.json b/design_1106.json
index 25df9eb..3808640 100644
--- a/design_1106.json
+++ b/design_1106.json
@@ -4,6 +4,8 @@
     "rtl/mxu_clock_gate.sv",
     "rtl/mxu_sram_128x64.sv",
     "rtl/mxu_revision_bit.sv",
+    "rtl/mxu_revision_bit_set.sv",
+    "rtl/mxu_fault.sv",
     "rtl/mxu_regs.sv",
     "rtl/mxu_sequencer.sv",
     "rtl/mxu_rsqrt.sv",
@@ -46,7 +48,8 @@
       "+test=rotation",
       "+test=hazards",
       "+test=regs",
-      "+test=reset"
+      "+test=reset",
+      "+test=fault"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/make_cases.py b/model/make_cases.py
index 1e5e4d2..701650a 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -12,6 +12,7 @@ from mxu_model import (
     REG_BANK_MAP0,
     REG_BANK_MAP1,
     REG_CONTROL,
+    REG_FAULT,
     REG_ID,
     REG_STATUS,
     REG_TILE_BASE0,
@@ -653,8 +654,8 @@ def build_hazards():
 def build_regs():
     rng = random.Random(0x524547)
     case = CaseBuilder("regs", "Register reads and writes, STATUS clearing, write timing against operations")
-    defined = [REG_ID, REG_CONTROL, REG_STATUS, REG_BANK_MAP0, REG_BANK_MAP1, REG_TILE_BASE0, REG_TILE_BASE1]
-    undefined = [0x03, 0x08, 0x1F, 0x20, 0x3F]
+    defined = [REG_ID, REG_CONTROL, REG_STATUS, REG_FAULT, REG_BANK_MAP0, REG_BANK_MAP1, REG_TILE_BASE0, REG_TILE_BASE1]
+    undefined = [0x08, 0x1F, 0x20, 0x3F]
 
     # Read the reset values
     cycle = 0
@@ -669,7 +670,7 @@ def build_regs():
         (REG_TILE_BASE0, 0xFFFFFFFF), (REG_TILE_BASE0, 0x00000055),
         (REG_TILE_BASE1, 0xFFFFFF80), (REG_TILE_BASE1, 0x0000002A),
         (REG_ID, 0xFFFFFFFF), (REG_ID, 0x00000000),
-        (REG_STATUS, 0xFFFFFFFF),
+        (REG_STATUS, 0xFFFFFFFF), (REG_FAULT, 0xFFFFFFFF),
     ] + [(addr, 0xFFFFFFFF) for addr in undefined]
     for addr, value in writes:
         cycle = case.request(cycle, 1, addr, value)
@@ -900,12 +901,178 @@ def build_reset():
     return case
 
 
+# Fault register
+
+def fault_word(opcode, field, cause):
+    """Return FAULT as the interface lays out a recorded drop."""
+    return 0x8000 | {"rule": 0x100, "illegal": 0x200}[cause] | field << 4 | opcode
+
+
+def build_fault():
+    rng = random.Random(0x464C54)
+    case = CaseBuilder("fault", "FAULT for every issue rule and both illegal kinds, holds, clears and reads at the edge of a drop, resets")
+    checks = []
+
+    def read_fault(cycle, expected):
+        checks.append((len(case.requests), expected))
+        return case.request(cycle, 0, REG_FAULT)
+
+    def gram(cycle, column):
+        case.gram(cycle, column, True, 0, rng.randrange(mxu_model.WORDS), random_elements(rng), random_elements(rng))
+
+    def pivot(cycle, index):
+        case.pivot(cycle, index, random_elements(rng), random_elements(rng))
+
+    def rot(cycle, field):
+        # ROT ignores op_data[6:4], which FAULT still records
+        data = mxu_model.encode_rot(1, rng.randrange(mxu_model.WORDS)) | field << 4
+        case.op(cycle, data, mxu_model.pack_elements(random_elements(rng)), mxu_model.pack_elements(random_elements(rng)))
+
+    def reserved(cycle, opcode, field):
+        case.op(cycle, opcode | field << 4 | rng.getrandbits(57) << 7, rng.getrandbits(192), rng.getrandbits(192))
+
+    # Read the reset value, then write every bit
+    cycle = read_fault(0, 0)
+    cycle = case.request(cycle, 1, REG_FAULT, 0xFFFFFFFF)
+    cycle = read_fault(cycle, 0)
+
+    # Drop a PIVOT by rule I1 while a reserved operation of the other bits follows
+    base = cycle + 2
+    gram(base, 0)
+    pivot(base + 1, 5)
+    reserved(base + 2, 0xD, 2)
+    cycle = read_fault(base + 1 + STATUS_DISTANCE, fault_word(2, 5, "rule"))
+
+    # Drop each kind as the first after a clear, with any write data
+    print("make_cases: fault, first drops by rules I2 to I5 and both illegal kinds", flush=True)
+    first_drops = [
+        (0x00000000, [(0, "gram", 0), (2, "gram", 1), (4, "gram", 1)], fault_word(1, 1, "rule")),
+        (0x00008000, [(0, "gram", 0), (2, "gram", 2)], fault_word(1, 2, "rule")),
+        (0x0000FFFF, [(0, "gram", 0), (7, "rot", 7)], fault_word(3, 7, "rule")),
+        (0x12345678, [(0, "pivot", 6), (15, "rot", 3)], fault_word(3, 3, "rule")),
+        (0xFFFF0000, [(0, "reserved", 0xF, 7)], fault_word(0xF, 7, "illegal")),
+        (0x00000001, [(0, "gram", 5)], fault_word(1, 5, "illegal")),
+    ]
+    for data, operations, expected in first_drops:
+        cycle = case.request(cycle + 8, 1, REG_FAULT, data)
+        base = cycle + 8
+        for offset, kind, *fields in operations:
+            {"gram": gram, "pivot": pivot, "rot": rot, "reserved": reserved}[kind](base + offset, *fields)
+        cycle = read_fault(base + operations[-1][0] + STATUS_DISTANCE, expected)
+    held = fault_word(1, 5, "illegal")
+
+    # Keep the first drop against a drop of the other bits and a rule drop
+    base = cycle + 8
+    reserved(base, 0xE, 2)
+    gram(base + 4, 0)
+    pivot(base + 5, 2)
+    cycle = read_fault(base + 5 + STATUS_DISTANCE, held)
+    cycle = read_fault(cycle, held)
+
+    # Write STATUS and the neighbouring addresses, which leave FAULT
+    for address, data in ((REG_STATUS, STATUS_ALL), (REG_CONTROL, 10), (REG_TILE_BASE1, 0),
+                          (0x0B, 0xFFFFFFFF), (0x13, 0xFFFFFFFF), (0x23, 0xFFFFFFFF)):
+        cycle = case.request(cycle, 1, address, data)
+    cycle = case.request(cycle, 0, REG_STATUS)
+    checks.append((len(case.requests) - 1, 0))
+    cycle = read_fault(cycle, held)
+
+    # Clear, drop anew, and clear FAULT while STATUS keeps the flag
+    cycle = case.request(cycle, 1, REG_FAULT, held)
+    cycle = read_fault(cycle, 0)
+    base = cycle + 2
+    reserved(base, 0x5, 4)
+    cycle = read_fault(base + STATUS_DISTANCE, fault_word(5, 4, "illegal"))
+    cycle = case.request(cycle, 1, REG_FAULT, 0xFFFFFFFF)
+    cycle = case.request(cycle, 0, REG_STATUS)
+    checks.append((len(case.requests) - 1, 1 << mxu_model.STATUS_ILLEGAL))
+    cycle = read_fault(cycle, 0)
+
+    # Record a drop at the edge of a clear
+    print("make_cases: fault, clears and reads at the edge of a drop", flush=True)
+    base = cycle + 2
+    gram(base, 0)
+    gram(base + 2, 3)
+    cycle = read_fault(base + 2 + STATUS_DISTANCE, fault_word(1, 3, "rule"))
+    write = cycle + 8
+    gram(write - 2, 0)
+    rot(write - 1, 4)
+    case.request(write, 1, REG_FAULT, 0xFFFFFFFF)
+    cycle = read_fault(write + STATUS_DISTANCE, fault_word(3, 4, "rule"))
+
+    # Clear one edge before a drop, in the cycle of the operation
+    write = cycle + 8
+    reserved(write, 0x0, 6)
+    case.request(write, 1, REG_FAULT, 0)
+    cycle = read_fault(write + STATUS_DISTANCE, fault_word(0, 6, "illegal"))
+
+    # Clear one edge after a rule drop
+    cycle = case.request(cycle, 1, REG_FAULT, 0)
+    base = cycle + 8
+    gram(base, 0)
+    pivot(base + 1, 1)
+    case.request(base + 3, 1, REG_FAULT, 0)
+    cycle = read_fault(base + 1 + STATUS_DISTANCE, 0)
+
+    # Read in the cycle of a drop and in the two cycles after it
+    for distance, operations, expected in (
+            (0, [(0, "reserved", 0xB, 1)], fault_word(0xB, 1, "illegal")),
+            (1, [(0, "gram", 6)], fault_word(1, 6, "illegal")),
+            (2, [(-1, "gram", 0), (0, "pivot", 3)], fault_word(2, 3, "rule"))):
+        base = cycle + 8
+        for offset, kind, *fields in operations:
+            {"gram": gram, "pivot": pivot, "reserved": reserved}[kind](base + offset, *fields)
+        cycle = read_fault(base + distance, 0 if distance < mxu_model.FAULT_RECORD_DISTANCE else expected)
+        cycle = read_fault(cycle, expected)
+        cycle = case.request(cycle, 1, REG_FAULT, rng.getrandbits(32))
+
+    # Reset with FAULT holding opcode 0xF and field 7
+    print("make_cases: fault, resets", flush=True)
+    base = cycle + 8
+    reserved(base, 0xF, 7)
+    cycle = read_fault(base + STATUS_DISTANCE, fault_word(0xF, 7, "illegal"))
+    reset_cycle = cycle + 8
+    case.reset(reset_cycle, 1)
+    cycle = read_fault(reset_cycle + 1, 0)
+
+    # Reset with a drop in flight, then drop in the first cycle after it
+    reset_cycle = cycle + 8
+    reserved(reset_cycle - 1, 0x9, 3)
+    case.reset(reset_cycle, 1)
+    first = reset_cycle + 1
+    reserved(first, 0xA, 6)
+    cycle = read_fault(first, 0)
+    cycle = read_fault(cycle, fault_word(0xA, 6, "illegal"))
+
+    # Reset for five cycles with FAULT holding a rule drop and two drops in flight
+    cycle = case.request(cycle, 1, REG_FAULT, 0)
+    base = cycle + 8
+    gram(base, 0)
+    pivot(base + 1, 7)
+    cycle = read_fault(base + 1 + STATUS_DISTANCE, fault_word(2, 7, "rule"))
+    reset_cycle = cycle + 8
+    reserved(reset_cycle - 2, 0x7, 5)
+    reserved(reset_cycle - 1, 0xC, 0)
+    case.reset(reset_cycle, 5)
+    cycle = read_fault(reset_cycle + 5, 0)
+    cycle = read_fault(cycle + 16, 0)
+    case.simulate(cycle + 8)
+
+    # Confirm every read against the interface's rules
+    for index, expected in checks:
+        request = case.requests[index]
+        if request.rdata != expected:
+            raise CaseError(f"fault: read of {request.addr:02x} in cycle {request.cycle} gives {request.rdata:x}, expected {expected:x}")
+    return case
+
+
 BUILDERS = [
     ("workload", build_workload),
     ("rotation", build_rotation),
     ("hazards", build_hazards),
     ("regs", build_regs),
     ("reset", build_reset),
+    ("fault", build_fault),
 ]
 
 
diff --git a/model/mxu_model.py b/model/mxu_model.py
index 17e8146..12b6589 100644
--- a/model/mxu_model.py
+++ b/model/mxu_model.py
@@ -16,12 +16,14 @@ OPCODE_READ = 4
 REG_ID = 0x00
 REG_CONTROL = 0x01
 REG_STATUS = 0x02
+REG_FAULT = 0x03
 REG_BANK_MAP0 = 0x04
 REG_BANK_MAP1 = 0x05
 REG_TILE_BASE0 = 0x06
 REG_TILE_BASE1 = 0x07
 
-ID_VALUE = 0x4D580000 + COLUMNS
+METAL_REVISION = 1
+ID_VALUE = 0x4D580000 + (METAL_REVISION << 8) + COLUMNS
 CONTROL_RESET = 0x0000000A
 BANK_MAP_RESET = (0x0000C840, 0x0000D951)
 TILE_BASE_RESET = (0, 0)
@@ -35,6 +37,18 @@ STATUS_ILLEGAL = 3
 # operation that raised it. The edge at which it sets is free up to then.
 STATUS_VISIBLE_DISTANCE = 16
 
+# FAULT fields. Bits 6:0 are the opcode and op_data[6:4] as presented.
+FAULT_OPERATION_MASK = 0x7F
+FAULT_RULE = 1 << 8
+FAULT_ILLEGAL = 1 << 9
+FAULT_VALID = 1 << 15
+
+# A drop records in FAULT at edge t + 2 for an operation presented in cycle t,
+# the edge at which STATUS sets. The interface promises the drop only to a
+# read presented 16 or more cycles later, but the cases also test reads and
+# clears at that edge.
+FAULT_RECORD_DISTANCE = 2
+
 COEFFICIENT_ONE = 1024
 
 SEED = [
@@ -261,7 +275,7 @@ class Flight:
 
 
 class Registers:
-    """Register map contents and the sticky STATUS flags."""
+    """Register map contents, the sticky STATUS flags and FAULT."""
 
     def __init__(self):
         self.shift = CONTROL_RESET & 0x1F
@@ -270,6 +284,8 @@ class Registers:
         self.events = []
         self.clears = []
         self.status_reads = []
+        self.drops = {}
+        self.fault_clears = set()
 
     @staticmethod
     def decode_bank_map(value):
@@ -328,6 +344,28 @@ class Registers:
                     f"STATUS clear in cycle {cycle} falls in the window of {event.cause}")
         self.clears.append((edge, mask & 0xF))
 
+    def record_drop(self, presented, op_data, illegal):
+        """Record an operation presented in cycle presented and dropped by an issue rule or as illegal."""
+        value = FAULT_VALID | (op_data & FAULT_OPERATION_MASK)
+        value |= FAULT_ILLEGAL if illegal else FAULT_RULE
+        self.drops[presented + FAULT_RECORD_DISTANCE] = value
+
+    def fault(self, cycle):
+        """Return FAULT as a read accepted in this cycle sees it, from every edge up to that cycle."""
+        value = 0
+        for edge in sorted(set(self.drops) | self.fault_clears):
+            if edge > cycle:
+                break
+            clear = edge in self.fault_clears
+            drop = self.drops.get(edge)
+
+            # Keep the first drop, and take one at the edge of a clear
+            if drop is not None and (not value & FAULT_VALID or clear):
+                value = drop
+            elif clear:
+                value = 0
+        return value
+
     def read(self, addr, cycle):
         if addr == REG_ID:
             return ID_VALUE
@@ -335,6 +373,8 @@ class Registers:
             return self.shift
         if addr == REG_STATUS:
             return self.status(cycle)
+        if addr == REG_FAULT:
+            return self.fault(cycle)
         if addr in (REG_BANK_MAP0, REG_BANK_MAP1):
             return self.encode_bank_map(self.bank_map[addr - REG_BANK_MAP0])
         if addr in (REG_TILE_BASE0, REG_TILE_BASE1):
@@ -346,6 +386,8 @@ class Registers:
             self.shift = wdata & 0x1F
         elif addr == REG_STATUS:
             self.clear_status(cycle, wdata)
+        elif addr == REG_FAULT:
+            self.fault_clears.add(cycle + 1)
         elif addr in (REG_BANK_MAP0, REG_BANK_MAP1):
             self.bank_map[addr - REG_BANK_MAP0] = self.decode_bank_map(wdata)
         elif addr in (REG_TILE_BASE0, REG_TILE_BASE1):
@@ -463,10 +505,12 @@ class MxuModel:
         column = (op_data >> 4) & 0x7
         if opcode not in (OPCODE_GRAM, OPCODE_PIVOT, OPCODE_ROT) or (opcode == OPCODE_GRAM and column >= COLUMNS):
             self.registers.raise_flag(STATUS_ILLEGAL, presented, presented, f"illegal operation in cycle {presented}")
+            self.registers.record_drop(presented, op_data, True)
             return
         rule = self.broken_rule(presented, opcode, column)
         if rule is not None:
             self.registers.raise_flag(STATUS_OVERRUN, presented, presented, f"{rule} in cycle {presented}")
+            self.registers.record_drop(presented, op_data, False)
             return
         self.last_array = presented
         if opcode == OPCODE_GRAM:
diff --git a/model/test_model.py b/model/test_model.py
index 29ab6b7..212d7ed 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -110,6 +110,22 @@ def test_late_column_one_is_dropped():
     assert case.requests[0].rdata == 1 << mxu_model.STATUS_OVERRUN
 
 
+def test_fault_keeps_first_drop_and_takes_one_at_a_clear():
+    registers = mxu_model.Registers()
+    registers.record_drop(10, 0x52, False)
+    registers.record_drop(20, 0x2F, True)
+
+    # Record at edge 12, then hold against the later drop
+    assert registers.fault(11) == 0
+    assert registers.fault(12) == 0x8152
+    assert registers.fault(30) == 0x8152
+
+    # Take the later drop at the edge of its clear
+    registers.write(mxu_model.REG_FAULT, 0xFFFFFFFF, 21)
+    assert registers.fault(21) == 0x8152
+    assert registers.fault(22) == 0x822F
+
+
 def test_register_handshake_cycle_by_cycle():
     cycles = [mxu_model.Inputs() for _ in range(12)]
     for cycle in range(2, 6):
diff --git a/rtl/mxu.sv b/rtl/mxu.sv
index 1b90e51..c5e05f9 100644
--- a/rtl/mxu.sv
+++ b/rtl/mxu.sv
@@ -90,6 +90,7 @@ module mxu #(
   logic                     event_illegal;
   logic                     event_bank_conflict;
   logic                     event_read_conflict;
+  logic [6:0]               drop_operation;
 
   // Register the internal reset near the pin
   always_ff @(posedge clk) begin
@@ -102,35 +103,36 @@ module mxu #(
   mxu_sequencer #(
     .COLUMNS (COLUMNS)
   ) u_sequencer (
-    .clock         (clk),
-    .reset         (reset),
-    .rst_n         (rst_n),
-    .scan_enable   (scan_en),
-    .op_valid      (op_valid),
-    .op_data       (op_data),
-    .opa_data      (opa_data),
-    .opb_data      (opb_data),
-    .control_shift (control_shift),
-    .bank_map0     (bank_map0),
-    .bank_map1     (bank_map1),
-    .tile_base0    (tile_base0),
-    .tile_base1    (tile_base1),
-    .operand_a     (operand_a),
-    .operand_b     (operand_b),
-    .column_load   (column_load),
-    .column_rotate (column_rotate),
-    .column_start  (column_start),
-    .column_bank   (column_bank),
-    .column_word   (column_word),
-    .column_shift  (column_shift),
-    .pivot_valid   (pivot_valid),
-    .pivot_a       (pivot_a),
-    .pivot_b       (pivot_b),
-    .read_valid    (read_valid),
-    .read_word     (read_word),
-    .read_bank     (read_bank),
-    .event_overrun (event_overrun),
-    .event_illegal (event_illegal)
+    .clock          (clk),
+    .reset          (reset),
+    .rst_n          (rst_n),
+    .scan_enable    (scan_en),
+    .op_valid       (op_valid),
+    .op_data        (op_data),
+    .opa_data       (opa_data),
+    .opb_data       (opb_data),
+    .control_shift  (control_shift),
+    .bank_map0      (bank_map0),
+    .bank_map1      (bank_map1),
+    .tile_base0     (tile_base0),
+    .tile_base1     (tile_base1),
+    .operand_a      (operand_a),
+    .operand_b      (operand_b),
+    .column_load    (column_load),
+    .column_rotate  (column_rotate),
+    .column_start   (column_start),
+    .column_bank    (column_bank),
+    .column_word    (column_word),
+    .column_shift   (column_shift),
+    .pivot_valid    (pivot_valid),
+    .pivot_a        (pivot_a),
+    .pivot_b        (pivot_b),
+    .read_valid     (read_valid),
+    .read_word      (read_word),
+    .read_bank      (read_bank),
+    .event_overrun  (event_overrun),
+    .event_illegal  (event_illegal),
+    .drop_operation (drop_operation)
   );
 
   mxu_rotation u_rotation (
@@ -244,7 +246,8 @@ module mxu #(
     .event_overrun       (event_overrun),
     .event_illegal       (event_illegal),
     .event_bank_conflict (event_bank_conflict),
-    .event_read_conflict (event_read_conflict)
+    .event_read_conflict (event_read_conflict),
+    .drop_operation      (drop_operation)
   );
 
 endmodule
diff --git a/rtl/mxu_fault.sv b/rtl/mxu_fault.sv
new file mode 100644
index 0000000..1f900d0
--- /dev/null
+++ b/rtl/mxu_fault.sv
@@ -0,0 +1,50 @@
+// MXU fault register
+
+module mxu_fault (
+  input  logic        clock,
+  input  logic        reset,
+
+  input  logic [6:0]  drop_operation,
+  input  logic        event_overrun,
+  input  logic        event_illegal,
+  input  logic        clear,
+
+  output logic [15:0] fault
+);
+
+  logic       valid;
+  logic [3:0] opcode;
+  logic [2:0] field;
+  logic       rule;
+  logic       illegal;
+  logic       capture;
+
+  // Take a drop while empty, or at the edge of a clear
+  assign capture = (event_overrun | event_illegal) & (~valid | clear);
+
+  // Hold the first drop until a clear
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      valid   <= 1'b0;
+      opcode  <= 4'd0;
+      field   <= 3'd0;
+      rule    <= 1'b0;
+      illegal <= 1'b0;
+    end else if (capture) begin
+      valid   <= 1'b1;
+      opcode  <= drop_operation[3:0];
+      field   <= drop_operation[6:4];
+      rule    <= event_overrun;
+      illegal <= event_illegal;
+    end else if (clear) begin
+      valid   <= 1'b0;
+      opcode  <= 4'd0;
+      field   <= 3'd0;
+      rule    <= 1'b0;
+      illegal <= 1'b0;
+    end
+  end
+
+  assign fault = {valid, 5'd0, illegal, rule, 1'b0, field, opcode};
+
+endmodule
diff --git a/rtl/mxu_regs.sv b/rtl/mxu_regs.sv
index 7049e8d..7874c35 100644
--- a/rtl/mxu_regs.sv
+++ b/rtl/mxu_regs.sv
@@ -21,6 +21,7 @@ module mxu_regs #(
   input  logic                   event_bank_conflict,
   input  logic                   event_read_conflict,
   input  logic                   event_illegal,
+  input  logic [6:0]             drop_operation,
 
   output logic [4:0]             control_shift,
   output logic [4*COLUMNS-1:0]   bank_map0,
@@ -32,6 +33,7 @@ module mxu_regs #(
   localparam logic [5:0] ADDRESS_ID         = 6'h00;
   localparam logic [5:0] ADDRESS_CONTROL    = 6'h01;
   localparam logic [5:0] ADDRESS_STATUS     = 6'h02;
+  localparam logic [5:0] ADDRESS_FAULT      = 6'h03;
   localparam logic [5:0] ADDRESS_BANK_MAP0  = 6'h04;
   localparam logic [5:0] ADDRESS_BANK_MAP1  = 6'h05;
   localparam logic [5:0] ADDRESS_TILE_BASE0 = 6'h06;
@@ -72,6 +74,8 @@ module mxu_regs #(
   logic [3:0]  status_clear;
   logic [31:0] read_data;
   logic [3:0]  revision;
+  logic        fault_clear;
+  logic [15:0] fault;
 
   // Capture the request
   always_ff @(posedge clock) begin
@@ -116,8 +120,12 @@ module mxu_regs #(
     end
   end
 
-  // Tie the metal revision bits
-  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : revision_bits
+  // Tie the metal revision bits, revision 1
+  mxu_revision_bit_set revision_bit_set (
+    .value (revision[0])
+  );
+
+  for (genvar bit_index = 1; bit_index < 4; bit_index++) begin : revision_bits
     mxu_revision_bit revision_bit (
       .value (revision[bit_index])
     );
@@ -135,12 +143,26 @@ module mxu_regs #(
     end
   end
 
+  // Record the first dropped operation until a write to FAULT
+  assign fault_clear = write_enable && address_q == ADDRESS_FAULT;
+
+  mxu_fault u_fault (
+    .clock          (clock),
+    .reset          (reset),
+    .drop_operation (drop_operation),
+    .event_overrun  (event_overrun),
+    .event_illegal  (event_illegal),
+    .clear          (fault_clear),
+    .fault          (fault)
+  );
+
   // Select the read data
   always_comb begin
     case (address_q)
       ADDRESS_ID:         read_data = IDENTITY | {20'd0, revision, 8'd0};
       ADDRESS_CONTROL:    read_data = {27'd0, control_shift};
       ADDRESS_STATUS:     read_data = {28'd0, status};
+      ADDRESS_FAULT:      read_data = {16'd0, fault};
       ADDRESS_BANK_MAP0:  read_data = 32'(bank_map0);
       ADDRESS_BANK_MAP1:  read_data = 32'(bank_map1);
       ADDRESS_TILE_BASE0: read_data = {25'd0, tile_base0};
diff --git a/rtl/mxu_revision_bit_set.sv b/rtl/mxu_revision_bit_set.sv
new file mode 100644
index 0000000..f46afc3
--- /dev/null
+++ b/rtl/mxu_revision_bit_set.sv
@@ -0,0 +1,13 @@
+// Metal revision bit, set
+
+module mxu_revision_bit_set (
+  output logic value
+);
+
+  // Tie high in a cell of its own, as the spare tie-high cell that the metal
+  // change connects in place of the base's tie-low cell.
+  TIEHIx1_ASAP7_75t_R tie (
+    .H (value)
+  );
+
+endmodule
diff --git a/rtl/mxu_sequencer.sv b/rtl/mxu_sequencer.sv
index 39de8d8..f5e347a 100644
--- a/rtl/mxu_sequencer.sv
+++ b/rtl/mxu_sequencer.sv
@@ -40,7 +40,8 @@ module mxu_sequencer #(
   output logic [1:0]             read_bank [4],
 
   output logic                   event_overrun,
-  output logic                   event_illegal
+  output logic                   event_illegal,
+  output logic [6:0]             drop_operation
 );
 
   localparam logic [3:0] OPCODE_GRAM  = 4'd1;
@@ -262,4 +263,10 @@ module mxu_sequencer #(
     end
   end
 
+  // Keep the opcode and bits 6:4 of the operation that the events judge.
+  // Only an event reads them, and reset clears the events, so they need no reset.
+  always_ff @(posedge clock) begin
+    drop_operation <= operation_q[6:0];
+  end
+
 endmodule
diff --git a/tests/cases/fault.txt b/tests/cases/fault.txt
new file mode 100644
index 0000000..02c574e
--- /dev/null
+++ b/tests/cases/fault.txt
@@ -0,0 +1,156 @@
+# fault: generated by model/make_cases.py from model/mxu_model.py, do not edit
+# FAULT for every issue rule and both illegal kinds, holds, clears and reads at the edge of a drop, resets
+REQ 0 0 03 00000000
+ACK 2 00000000
+REQ 3 1 03 ffffffff
+ACK 5 00000000
+REQ 6 0 03 00000000
+ACK 8 00000000
+OP 11 0000000000002881 3ad4735254d0a96ae6a56895a1725aa5445218ba25060a10 8bcf099acf2c11eb7544f698cb9971f59e17bb6b0aea5b93
+OP 12 0000000000000052 0233dea45c1a685b91cad92f7d4eedfd3276d5e1c14cf75a cf2bd88686b9354390286a57cafa15355eb289fc857d8acc
+OP 13 179581e589ae6b2d 8e0d3c9cbfa1f34c2a21a56e89a0b2318b44f5fbd53d21a0 da8c5a014ec739b9e826538a783d3b171db09e665daeb8ce
+REQ 28 0 03 00000000
+ACK 30 00008152
+REQ 39 1 03 00000000
+ACK 41 00000000
+OP 50 0000000000004e81 681670591baf395279c1df961f4e8d03f79dc8a06c74ec0e b89a1d0c31001ed41bde9c06ec8e0be950e850eecfdf36eb
+OP 52 0000000000005291 2f58d6ebc2c37274014b9f03c0f9b6022e06d40aaa412e3d 70b18892b7161001782f72e404dbf5825a4ebd3c7b1560fc
+OP 54 000000000000c291 0d91eac4f96cbf678687a12283c0cb034363292663d519d6 3ab7a75838071f17922125a3949a59d8f4e3f939bb8ba2f6
+REQ 70 0 03 00000000
+ACK 72 00008111
+REQ 81 1 03 00008000
+ACK 83 00000000
+OP 92 0000000000009281 2b14aa22f09fded8751fc7a426108174dd00005ea76c80ae cd185bf3c5fff3e586b9b5f913aa445fed8c106e89156b93
+OP 94 000000000000a4a1 98e25e0316d317e647f69cd6ef8c09d90909d85628fbb88a 5163d9dd645f17424593fdd7eff26ebf37dea28097e13a25
+REQ 110 0 03 00000000
+ACK 112 00008121
+REQ 121 1 03 0000ffff
+ACK 123 00000000
+OP 132 0000000000008281 1c18a489c2c3d177af4e5d01e71b2e701a13b2a318c79705 f1d43d96c75dc17f738f51e50fd0c6e0efdbf17d351f00b3
+OP 139 0000000000008f73 b317dc62da7ff9bbf718a78a433602c823bbd4d7f794b01e 0f2333da9d691d57963b865c4064211ba081902af8962720
+REQ 155 0 03 00000000
+ACK 157 00008173
+REQ 166 1 03 12345678
+ACK 168 00000000
+OP 177 0000000000000062 46e37fc2e877db1984ba6012044a7a6c7abaa65b0a30aa5d 7698308f61aa0e74dcb65b3a8d9eaeac76b778edf81f3434
+OP 192 0000000000005d33 612b93fd2aca572f9a874d1fa44a671a179a3805adc2687b a7f8a5f0011dd4aa08e588aece2236e582c94216aafa53ff
+REQ 208 0 03 00000000
+ACK 210 00008133
+REQ 219 1 03 ffff0000
+ACK 221 00000000
+OP 230 70fec40f0ed151ff 0e6459f3ff8fece1071faba6cac7d589128b72e6a3314fbf a2b8bfd53ae19ab5c70f787e92f04c3963eb21e319171695
+REQ 246 0 03 00000000
+ACK 248 0000827f
+REQ 257 1 03 00000001
+ACK 259 00000000
+OP 268 000000000000c0d1 d2a970ed1fd281650011be32e186c68067238beb912e8054 22ca8424fa58cdd9a719283928db255bf8d5c02cca35fbfd
+REQ 284 0 03 00000000
+ACK 286 00008251
+OP 295 13bd40ff2aa145ae ff3ffdc28e8791d8f81352486ebad624986fc4984cd74a76 d9091c015f2ec4e1a96c2db32bc0d63dada33fa0129bd079
+OP 299 000000000000d881 ff7056a5c656b3729cc026fcc378312bda6ddb528c43b9ef 8eb61b3dc428437c317404c037720214cd4b9bc0f3af61fb
+OP 300 0000000000000022 10544d4ca4969351819e757094b65007f263329327f942a0 c99f1099e144d2854ff77d90dd1b9416dec74570c9e6ed28
+REQ 316 0 03 00000000
+ACK 318 00008251
+REQ 319 0 03 00000000
+ACK 321 00008251
+REQ 322 1 02 0000000f
+ACK 324 00000000
+REQ 325 1 01 0000000a
+ACK 327 00000000
+REQ 328 1 07 00000000
+ACK 330 00000000
+REQ 331 1 0b ffffffff
+ACK 333 00000000
+REQ 334 1 13 ffffffff
+ACK 336 00000000
+REQ 337 1 23 ffffffff
+ACK 339 00000000
+REQ 340 0 02 00000000
+ACK 342 00000000
+REQ 343 0 03 00000000
+ACK 345 00008251
+REQ 346 1 03 00008251
+ACK 348 00000000
+REQ 349 0 03 00000000
+ACK 351 00000000
+OP 354 9ede40ca1b7e5d45 d749655ddb02bf9b9e796c73f4c42dcc6a43b0a4cc3f568b 051e3478dc994bff77f354dc5345d6889e3b5f2a4bb2479b
+REQ 370 0 03 00000000
+ACK 372 00008245
+REQ 373 1 03 ffffffff
+ACK 375 00000000
+REQ 376 0 02 00000000
+ACK 378 00000008
+REQ 379 0 03 00000000
+ACK 381 00000000
+OP 384 000000000000d481 73666eb9fb4952bfc2b667ebe9a6cfe6de44ff9556e3f463 88aa55186f1508012e1dc76bb056af35ea548a1ec02cda40
+OP 386 000000000000f6b1 f9919a3449c422f72e8facc6c6ffc33ed611fcfbb34250b7 ef81aa8663d49946e6dfa2f64122c59ee1650fbadb45ca82
+REQ 402 0 03 00000000
+ACK 404 00008131
+OP 411 000000000000c281 d608f4e43b04acb0d7cee7b9b8e0d20731be95902bb0c82b 52f82c9d2b5d5f256124c9ffa6708c711d948bf69bfc5cb8
+OP 412 000000000000a743 d2c646ede6be71c752d2142954333b46b3283a32458f0c11 0c842c0cdc2bd284d3de07dcd2f3461d4a8901f016db83a5
+REQ 413 1 03 ffffffff
+ACK 415 00000000
+REQ 429 0 03 00000000
+ACK 431 00008143
+OP 440 f0afaa670ad84e60 65a0915c19ccdcb296fa1e5949bb6f852326b2161f7817a9 e8724c117ef3ff6211ad74936029bfc76878b4e6981d6063
+REQ 440 1 03 00000000
+ACK 442 00000000
+REQ 456 0 03 00000000
+ACK 458 00008260
+REQ 459 1 03 00000000
+ACK 461 00000000
+OP 470 000000000000ca81 00f1d7cb3694f1dd275affd658ab9aa2be6877bdcbe79e9d 556412f58a461a7835c29374901f7a6e891b90f658bf1006
+OP 471 0000000000000012 9925006867e8724496291f87f3dd2f742bfee490fc56db46 4feac5dd99dcf0cf1ea2c7759db44e2b3c9095a313b40f5e
+REQ 473 1 03 00000000
+ACK 475 00000000
+REQ 487 0 03 00000000
+ACK 489 00000000
+OP 498 a9f252a1c9df411b 7ac9e1a12cc1b4144ca3ade48ae7b73fe6c4ca664fc15468 2a5d66f873b6c526400b39f53a8b9a65277ed5e7997023d3
+REQ 498 0 03 00000000
+ACK 500 00000000
+REQ 501 0 03 00000000
+ACK 503 0000821b
+REQ 504 1 03 e6842b6a
+ACK 506 00000000
+OP 515 000000000000dce1 0549c5d3d62ddac3457c561d84d972cb266edd7dd0c39b23 326afda6e92c52c0e75da2118a784722ecce7415e6f465f6
+REQ 516 0 03 00000000
+ACK 518 00000000
+REQ 519 0 03 00000000
+ACK 521 00008261
+REQ 522 1 03 4fe134f9
+ACK 524 00000000
+OP 532 000000000000ee81 2c6a226a8a05a52a4db819d30b93ef5d391b0145b24e0343 c2692b4c98d1d7fd2237c764a31e47a4ffc1a095d98293fd
+OP 533 0000000000000032 d2476ea545e0c4bd4477120083c5cf5202ca3ad6143e92f8 96ec05e2faab1b00a1b3a03d4058f771593d4824708b14dc
+REQ 535 0 03 00000000
+ACK 537 00008132
+REQ 538 0 03 00000000
+ACK 540 00008132
+REQ 541 1 03 91f4b3ce
+ACK 543 00000000
+OP 552 5a2e9eb7442e127f 08b432f36796c97e21cf36679622a3947a6c4ace0ff698bf a69182976aa24f66da60b951be93d8fef5b7126cc296f5bd
+REQ 568 0 03 00000000
+ACK 570 0000827f
+RST 579 1
+REQ 580 0 03 00000000
+ACK 582 00000000
+OP 590 1550d957a12d6939 db7592efd4b832ac39f578b6ac1f6550830031852f0f4c3e bd58f7519962b096b50abea05101567985fec9ecc1bfc480
+RST 591 1
+OP 592 ccba9ccefc622b6a dc9193b8c26752284d303b0d872f0946e3a3e1a62a0c22af eecd35a5332d55d1574ef54bedf90bacf47a497d06e3207f
+REQ 592 0 03 00000000
+ACK 594 00000000
+REQ 595 0 03 00000000
+ACK 597 0000826a
+REQ 598 1 03 00000000
+ACK 600 00000000
+OP 609 0000000000000e81 db6150b173df26048572773d5ff5f3ea0fd2a5b835077436 e73ac40c416b980687ceddd4c39ed3263ba1c9ac7a972bfb
+OP 610 0000000000000072 b4c63bbc593f95f251f6b2a5ad39e4f4755d0598880f9ae5 35c2bd7b617d6f9ce290058dd3715413c4dc29de819a7ced
+REQ 626 0 03 00000000
+ACK 628 00008172
+OP 635 3203012bb378f457 a56a6a598e3ef453d5f34e60992364d15a833a8249456254 7ceb26a8bbdb82236fe770a73a4e08d49a120446b249ff6a
+OP 636 9ea154ea9788090c c20d6cfce6af6b1f9e24dcea345a4c809707e5af55d7aacd 4bb885f4ff8799e9ccb69642477d2d85de8c3fac669d52c2
+RST 637 5
+REQ 642 0 03 00000000
+ACK 644 00000000
+REQ 661 0 03 00000000
+ACK 663 00000000
+END 672
diff --git a/tests/cases/regs.txt b/tests/cases/regs.txt
index 96fb8bd..0e4394a 100644
--- a/tests/cases/regs.txt
+++ b/tests/cases/regs.txt
@@ -1,7 +1,7 @@
 # regs: generated by model/make_cases.py from model/mxu_model.py, do not edit
 # Register reads and writes, STATUS clearing, write timing against operations
 REQ 0 0 00 00000000
-ACK 2 4d580004
+ACK 2 4d580104
 REQ 3 0 01 00000000
 ACK 5 0000000a
 REQ 6 0 02 00000000
@@ -67,11 +67,11 @@ ACK 95 0000002a
 REQ 96 1 00 ffffffff
 ACK 98 00000000
 REQ 99 0 00 00000000
-ACK 101 4d580004
+ACK 101 4d580104
 REQ 102 1 00 00000000
 ACK 104 00000000
 REQ 105 0 00 00000000
-ACK 107 4d580004
+ACK 107 4d580104
 REQ 108 1 02 ffffffff
 ACK 110 00000000
 REQ 111 0 02 00000000
diff --git a/tests/cases/reset.txt b/tests/cases/reset.txt
index bdec4fd..d78a8a4 100644
--- a/tests/cases/reset.txt
+++ b/tests/cases/reset.txt
@@ -153,7 +153,7 @@ OP 296 0000000000000731 a74c89367c5b0295f79bf8f5d671164b96b3e162af7ee38a 8f28b57
 REQ 300 0 00 00000000
 RST 301 1
 OP 302 0000000000000781 487b06e30e9749481ad5129437682cd67364c3886e1f2b89 7651227820dc2460789be3341b081ec2bfe9e874432a1966
-ACK 304 4d580004
+ACK 304 4d580104
 OP 315 0000000000550604 000000000000000000000000000000000000000000000000 000000000000000000000000000000000000000000000000
 OP 316 0000000000000804 000000000000000000000000000000000000000000000000 000000000000000000000000000000000000000000000000
 OP 319 0000000000000c81 d10116e4319f13d36e60cd8c34e6626907ad8af02769e24e 938da000c5446bf1d339982fd90ed94379aff69629eccc13
diff --git a/tests/gating/mxu_gating_tb.sv b/tests/gating/mxu_gating_tb.sv
index 79b9fbf..2d8340a 100644
--- a/tests/gating/mxu_gating_tb.sv
+++ b/tests/gating/mxu_gating_tb.sv
@@ -64,7 +64,7 @@ module mxu_gating_tb;
   localparam bit [5:0] ADDRESS_BANK_MAP1 = 6'h05;
   localparam bit [5:0] ADDRESS_TILE_BASE1 = 6'h07;
   localparam bit [5:0] ADDRESS_UNDEFINED = 6'h2A;
-  localparam bit [31:0] ID_VALUE = 32'h4D58_0004;
+  localparam bit [31:0] ID_VALUE = 32'h4D58_0104;
   localparam bit [15:0] BANK_MAP0_RESET = 16'hC840;
   localparam bit [15:0] BANK_MAP1_RESET = 16'hD951;
   localparam bit [15:0] BANK_MAP1_TOP = 16'hFB73;
