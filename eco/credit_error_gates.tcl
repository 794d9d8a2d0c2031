# Credit error change order in spare cells

# An entry is a gate (kind, output net, inputs), a flop (role or spare, name, data input) or a rewire
# (register, pin, new net). The flops that cross to the ring are named, so that sign-off's crossing list can
# name them too. An input is a net of the patch, Q:REGISTER for the net on a register's only output, which is
# inverted (QN), or D:REGISTER for the net on its data pin before any rewire. A flop's output net is its
# name with _n, since it holds the true value and drives QN. nand2 and nor2 may also be made from an OAI21
# or AOI21 whose A1 and A2 share a net.
set patch_entries {}

# find a spurious credit on each slot
# With no tile outstanding, the slot's count rises only by a dispatch, so the count's next low bit is
# the dispatch itself, and a credit with that bit low is an error. In reset the flag clears whatever it reads.
for {set slot 0} {$slot < 8} {incr slot} {
    set sent "u_dispatch.u_balancer.g_slot\[$slot\].sent"
    lappend patch_entries \
        [list gate nand2 sent_low_$slot Q:$sent\[0\] Q:$sent\[1\]] \
        [list gate nor2 credit_alone_$slot D:$sent\[0\] Q:u_dispatch.u_balancer.credit_register\[$slot\]] \
        [list gate nand2 credit_kept_$slot credit_alone_$slot Q:$sent\[2\]] \
        [list gate nor2 spurious_$slot sent_low_$slot credit_kept_$slot]
}

# gather the slots
lappend patch_entries \
    {gate nor2 spurious_01_n spurious_0 spurious_1} \
    {gate nor2 spurious_23_n spurious_2 spurious_3} \
    {gate nor2 spurious_45_n spurious_4 spurious_5} \
    {gate nor2 spurious_67_n spurious_6 spurious_7} \
    {gate nand2 spurious_low spurious_01_n spurious_23_n} \
    {gate nand2 spurious_high spurious_45_n spurious_67_n} \
    {gate nor2 spurious_n spurious_low spurious_high}

# hold the sticky flag, cleared by the core reset and by BIST
lappend patch_entries \
    {gate nand2 credit_error_set credit_error_n spurious_n} \
    {gate nand2 credit_error_clear credit_error_set Q:u_bist.busy} \
    {gate nor2 credit_error_next credit_error_clear Q:u_core_reset.third_stage} \
    {flop core_scan credit_error credit_error_next}

# register the flag for the ring
lappend patch_entries \
    {gate nor2 credit_error_q_next credit_error_n Q:u_core_reset.third_stage} \
    {flop spare_ring_core_scan credit_error_q credit_error_q_next} \
    {gate inv credit_error_q_true credit_error_q_n} \
    {flop spare_ring_first_0 status_first credit_error_q_true} \
    {gate inv status_first_true status_first_n} \
    {flop spare_ring_scan_0 status_ring_6 status_first_true}

# decode a read or write of this tile's own register
# The frame is complete, the ring is out of reset, no hops are left, the operation is a read or a write
# (1 or 2) and the address is 0x1X. Each command bit comes inverted from its register.
lappend patch_entries \
    {gate nor2 word_live Q:u_ring.in_valid Q:u_ring_reset.third_stage} \
    {gate nor2 word_framed Q:u_ring.settle[1] Q:u_ring.have_command} \
    {gate nand2 hops_15_14 Q:u_ring.command[15] Q:u_ring.command[14]} \
    {gate nand2 hops_13_12 Q:u_ring.command[13] Q:u_ring.command[12]} \
    {gate nand2 operation_11_10 Q:u_ring.command[11] Q:u_ring.command[10]} \
    {gate xnor2 operation_9_8 Q:u_ring.command[9] Q:u_ring.command[8]} \
    {gate nand2 address_7_6 Q:u_ring.command[7] Q:u_ring.command[6]} \
    {gate inv address_5 Q:u_ring.command[5]} \
    {gate nor2 address_5_4 address_5 Q:u_ring.command[4]} \
    {gate nor2 hops_zero hops_15_14 hops_13_12} \
    {gate nor2 operation_read_write operation_11_10 operation_9_8} \
    {gate nand2 word_ready_n word_live word_framed} \
    {gate nand2 command_local_n hops_zero operation_read_write} \
    {gate nor2 frame_local word_ready_n command_local_n} \
    {gate nand2 frame_page_n frame_local address_5_4} \
    {gate nor2 register_read frame_page_n address_7_6} \
    {gate inv register_read_n register_read}

# return CREDIT_ERROR in STATUS[6]
lappend patch_entries \
    {gate nand2 address_3_2_low Q:u_ring.command[3] Q:u_ring.command[2]} \
    {gate nand2 address_1_0_low Q:u_ring.command[1] Q:u_ring.command[0]} \
    {gate nor2 address_status address_3_2_low address_1_0_low} \
    {gate nand2 status_read_n register_read address_status} \
    {gate nor2 status_6_read status_read_n status_ring_6_n} \
    {gate nor2 status_6_out_n status_6_read D:u_ring.ring_out_data[6]} \
    {gate inv status_6_out status_6_out_n} \
    {rewire u_ring.ring_out_data[6] D status_6_out}

# return 0x0101 from VERSION
lappend patch_entries \
    {gate nor2 address_3_2_high Q:u_ring.command[3] Q:u_ring.command[2]} \
    {gate nor2 address_1_0_high Q:u_ring.command[1] Q:u_ring.command[0]} \
    {gate nand2 address_version_n address_3_2_high address_1_0_high} \
    {gate nor2 version_read register_read_n address_version_n} \
    {gate nor2 version_0_out_n version_read D:u_ring.ring_out_data[0]} \
    {gate inv version_0_out version_0_out_n} \
    {rewire u_ring.ring_out_data[0] D version_0_out}
