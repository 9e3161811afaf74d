// FAULT change: logic added to the base

// The ports are the base's own nets. The scan flops of the base give only
// QN, so every register is read inverted. read_base is the next state that
// the base computes for reg_rdata, and read_next replaces it.
module mxu_fault_delta (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        rst_n,
  input  logic        request_n,
  input  logic        write_n,
  input  logic        accepted_n,
  input  logic        accepted_twice_n,
  input  logic [5:0]  address_n,
  input  logic [6:0]  operation_n,
  input  logic        event_overrun_n,
  input  logic        event_illegal_n,
  input  logic [15:0] read_base,
  output logic [15:0] read_next
);

  logic        accept;
  logic        fault_selected;
  (* keep *) logic clear_request;
  (* keep *) logic read_request;
  logic        clear;
  logic        read_select;
  logic [6:0]  drop_operation;
  logic [15:0] fault;

  // Decode the register request as the base does
  assign accept         = ~request_n & accepted_n & accepted_twice_n;
  assign fault_selected = address_n == ~6'h03;

  // Gate with rst_n last
  // rst_n arrives late, at its input budget. Mapped from one expression,
  // rst_n came first in a chain of ten spare gates to the FAULT flops and
  // missed setup by 294 ps (run b15-metal). Kept wires end the decode
  // before it, so that the mapping cannot move rst_n to its start.
  assign clear_request = accept & ~write_n & fault_selected;
  assign read_request  = accept & write_n & fault_selected & reset_n;
  assign clear         = clear_request & rst_n;
  assign read_select   = read_request & rst_n;

  // Take the dropped operation with the event registers
  always_ff @(posedge clock) begin
    drop_operation <= ~operation_n;
  end

  mxu_fault u_fault (
    .clock          (clock),
    .reset          (~reset_n),
    .drop_operation (drop_operation),
    .event_overrun  (~event_overrun_n),
    .event_illegal  (~event_illegal_n),
    .clear          (clear),
    .fault          (fault)
  );

  // Add FAULT to the read data of address 0x03
  assign read_next = read_base | ({16{read_select}} & fault);

endmodule
