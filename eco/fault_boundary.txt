# Ports of mxu_fault_delta and the base nets they join
#
# kind qn: the QN net of the base register, so the port reads it inverted.
# kind port: the net of the block port. kind clock: the spare flops' own
# clock, which the base already gives them. kind d_in: the net on the
# register's D pin, read by the patch. kind d_out: the patch drives the
# register's D pin instead. tap: the first patch cell on the net takes the
# free spare nearest the source, so the source sees one short load. kind
# tie_high: the net of that tie-low cell moves to the nearest free spare
# tie-high cell.
#
# port              kind   base register or port             option
clock               clock  clk
reset_n             qn     reset
rst_n               port   rst_n
request_n           qn     u_regs.request_q
write_n             qn     u_regs.write_q
accepted_n          qn     u_regs.accepted_q
accepted_twice_n    qn     u_regs.accepted_twice_q
event_overrun_n     qn     u_sequencer.event_overrun
event_illegal_n     qn     u_sequencer.event_illegal
address_n[0]        qn     u_regs.address_q[0]
address_n[1]        qn     u_regs.address_q[1]
address_n[2]        qn     u_regs.address_q[2]
address_n[3]        qn     u_regs.address_q[3]
address_n[4]        qn     u_regs.address_q[4]
address_n[5]        qn     u_regs.address_q[5]
operation_n[0]      qn     u_sequencer.operation_q[0]         tap
operation_n[1]      qn     u_sequencer.operation_q[1]         tap
operation_n[2]      qn     u_sequencer.operation_q[2]         tap
operation_n[3]      qn     u_sequencer.operation_q[3]         tap
operation_n[4]      qn     u_sequencer.operation_q[4]         tap
operation_n[5]      qn     u_sequencer.operation_q[5]         tap
operation_n[6]      qn     u_sequencer.operation_q[6]         tap
read_base[0]        d_in   u_regs.reg_rdata[0]
read_base[1]        d_in   u_regs.reg_rdata[1]
read_base[2]        d_in   u_regs.reg_rdata[2]
read_base[3]        d_in   u_regs.reg_rdata[3]
read_base[4]        d_in   u_regs.reg_rdata[4]
read_base[5]        d_in   u_regs.reg_rdata[5]
read_base[6]        d_in   u_regs.reg_rdata[6]
read_base[7]        d_in   u_regs.reg_rdata[7]
read_base[8]        d_in   u_regs.reg_rdata[8]
read_base[9]        d_in   u_regs.reg_rdata[9]
read_base[10]       d_in   u_regs.reg_rdata[10]
read_base[11]       d_in   u_regs.reg_rdata[11]
read_base[12]       d_in   u_regs.reg_rdata[12]
read_base[13]       d_in   u_regs.reg_rdata[13]
read_base[14]       d_in   u_regs.reg_rdata[14]
read_base[15]       d_in   u_regs.reg_rdata[15]
read_next[0]        d_out  u_regs.reg_rdata[0]
read_next[1]        d_out  u_regs.reg_rdata[1]
read_next[2]        d_out  u_regs.reg_rdata[2]
read_next[3]        d_out  u_regs.reg_rdata[3]
read_next[4]        d_out  u_regs.reg_rdata[4]
read_next[5]        d_out  u_regs.reg_rdata[5]
read_next[6]        d_out  u_regs.reg_rdata[6]
read_next[7]        d_out  u_regs.reg_rdata[7]
read_next[8]        d_out  u_regs.reg_rdata[8]
read_next[9]        d_out  u_regs.reg_rdata[9]
read_next[10]       d_out  u_regs.reg_rdata[10]
read_next[11]       d_out  u_regs.reg_rdata[11]
read_next[12]       d_out  u_regs.reg_rdata[12]
read_next[13]       d_out  u_regs.reg_rdata[13]
read_next[14]       d_out  u_regs.reg_rdata[14]
read_next[15]       d_out  u_regs.reg_rdata[15]

# Metal revision 1: ID[8] moves from its tie-low cell to a spare tie-high
revision[0]         tie_high  u_regs.revision_bits[0].revision_bit.tie
