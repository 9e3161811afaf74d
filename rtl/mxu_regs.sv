// MXU register block

module mxu_regs #(
  parameter int COLUMNS = 4
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   rst_n,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [5:0]             reg_addr,
  // Registers hold at most 4*COLUMNS bits, so the upper write data is unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   event_overrun,
  input  logic                   event_bank_conflict,
  input  logic                   event_read_conflict,
  input  logic                   event_illegal,

  output logic [4:0]             control_shift,
  output logic [4*COLUMNS-1:0]   bank_map0,
  output logic [4*COLUMNS-1:0]   bank_map1,
  output logic [6:0]             tile_base0,
  output logic [6:0]             tile_base1
);

  localparam logic [5:0] ADDRESS_ID         = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL    = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS     = 6'h02;
  localparam logic [5:0] ADDRESS_BANK_MAP0  = 6'h04;
  localparam logic [5:0] ADDRESS_BANK_MAP1  = 6'h05;
  localparam logic [5:0] ADDRESS_TILE_BASE0 = 6'h06;
  localparam logic [5:0] ADDRESS_TILE_BASE1 = 6'h07;

  localparam logic [31:0] IDENTITY = 32'h4D58_0000 + 32'(COLUMNS);
  localparam logic [4:0]  CONTROL_RESET = 5'd10;
  localparam int          DATA_WIDTH    = (4 * COLUMNS > 7) ? 4 * COLUMNS : 7;

  // Column c maps to bank 4c (set 0) and 4c+1 (set 1); a fifth column maps to banks 2 and 3.
  function automatic logic [4*COLUMNS-1:0] bank_map_reset(input int set);
    logic [4*COLUMNS-1:0] map;
    map = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (column < 4) begin
        map[4*column +: 4] = 4'(4 * column + set);
      end else begin
        map[4*column +: 4] = 4'(2 + set);
      end
    end
    return map;
  endfunction

  localparam logic [4*COLUMNS-1:0] BANK_MAP0_RESET = bank_map_reset(0);
  localparam logic [4*COLUMNS-1:0] BANK_MAP1_RESET = bank_map_reset(1);

  logic        request_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic [DATA_WIDTH-1:0] write_data_q;
  logic        accepted_q;
  logic        accepted_twice_q;
  logic        accept;
  logic        write_enable;
  logic        read_enable;
  logic [3:0]  status;
  logic [3:0]  status_events;
  logic [3:0]  status_clear;
  logic [31:0] read_data;
  logic [3:0]  revision;

  // Capture the request
  always_ff @(posedge clock) begin
    request_q    <= reg_req & rst_n;
    write_q      <= reg_write;
    address_q    <= reg_addr;
    write_data_q <= reg_wdata[DATA_WIDTH-1:0];
  end

  // Ignore requests for two cycles after an accept
  always_ff @(posedge clock) begin
    if (reset) begin
      accepted_q       <= 1'b0;
      accepted_twice_q <= 1'b0;
    end else begin
      accepted_q       <= accept;
      accepted_twice_q <= accepted_q;
    end
  end

  assign accept       = request_q & ~accepted_q & ~accepted_twice_q;
  assign write_enable = accept & write_q & rst_n;
  assign read_enable  = accept & ~write_q & rst_n;

  // Write the configuration registers
  always_ff @(posedge clock) begin
    if (reset) begin
      control_shift <= CONTROL_RESET;
      bank_map0     <= BANK_MAP0_RESET;
      bank_map1     <= BANK_MAP1_RESET;
      tile_base0    <= 7'd0;
      tile_base1    <= 7'd0;
    end else if (write_enable) begin
      case (address_q)
        ADDRESS_CONTROL:    control_shift <= write_data_q[4:0];
        ADDRESS_BANK_MAP0:  bank_map0     <= write_data_q[4*COLUMNS-1:0];
        ADDRESS_BANK_MAP1:  bank_map1     <= write_data_q[4*COLUMNS-1:0];
        ADDRESS_TILE_BASE0: tile_base0    <= write_data_q[6:0];
        ADDRESS_TILE_BASE1: tile_base1    <= write_data_q[6:0];
        default:            ;
      endcase
    end
  end

  // Tie the metal revision bits
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : revision_bits
    mxu_revision_bit revision_bit (
      .value (revision[bit_index])
    );
  end

  // Update the sticky status bits; a new event wins over a clear
  assign status_events = {event_illegal, event_read_conflict, event_bank_conflict, event_overrun};
  assign status_clear  = (write_enable && address_q == ADDRESS_STATUS) ? write_data_q[3:0] : 4'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      status <= 4'd0;
    end else begin
      status <= status_events | (status & ~status_clear);
    end
  end

  // Select the read data
  always_comb begin
    case (address_q)
      ADDRESS_ID:         read_data = IDENTITY | {20'd0, revision, 8'd0};
      ADDRESS_CONTROL:    read_data = {27'd0, control_shift};
      ADDRESS_STATUS:     read_data = {28'd0, status};
      ADDRESS_BANK_MAP0:  read_data = 32'(bank_map0);
      ADDRESS_BANK_MAP1:  read_data = 32'(bank_map1);
      ADDRESS_TILE_BASE0: read_data = {25'd0, tile_base0};
      ADDRESS_TILE_BASE1: read_data = {25'd0, tile_base1};
      default:            read_data = 32'd0;
    endcase
  end

  // Acknowledge and return the data
  always_ff @(posedge clock) begin
    if (reset) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= accept & rst_n;
      reg_rdata <= read_enable ? read_data : 32'd0;
    end
  end

endmodule
