# BC_CONTROL (0x08) with AUTO_CLEAR, and REVISION 0x0201, on revision 2.0's
# final database in the commands of eco/metal/spares.tcl

set registers u_core.u_register_file
set done_flops {}
foreach link {0 1 2 3} {
  lappend done_flops "$registers.bc_done\[$link\]\$_DFF_PN0_"
}
set read_flop "$registers.read_data\[0\]\$_DFFE_PN0P_"

# AUTO_CLEAR register
set auto_clear_flop [use_flop [list {*}$done_flops $read_flop]]
set auto_clear [spare_net $auto_clear_flop]

# address 0x08
set address u_core.request_address
set high_zero [spare_net [use_spare nor2 [list A $address\[6\] B $address\[5\]] {}]]
set middle_zero [spare_net [use_spare nor2 [list A $address\[4\] B $address\[2\]] {}]]
set low_zero [spare_net [use_spare nor2 [list A $address\[1\] B $address\[0\]] {}]]
set upper_miss [spare_net [use_spare nand2 [list A $high_zero B $middle_zero] {}]]
set lower_miss [spare_net [use_spare nand2 [list A $low_zero B $address\[3\]] {}]]
set address_hit [spare_net [use_spare nor2 [list A $upper_miss B $lower_miss] {}]]

# access to 0x08 and its write strobe
set request [pin_net "$registers.u_request_sync.stages\[1\]\$_DFF_PN0_/Q"]
set acknowledge [pin_net "$registers.acknowledge_toggle\$_DFFE_PN0P_/Q"]
set access [spare_net [use_spare xor2 [list A $request B $acknowledge] {}]]
set selected [spare_net [use_spare and2 [list A $address_hit B $access] {}]]
set write_strobe [spare_net [use_spare and2 [list A $selected B u_core.request_write] {}]]

# hold multiplexer; request_data[0] has eight loads, so the three farthest
# from its register move behind a spare buffer first
buffer_net u_core.request_data\[0\] buf 180
use_spare mux2 [list A0 $auto_clear A1 u_core.request_data\[0\] S $write_strobe] [list [$auto_clear_flop getName]/D]

# read path: read_data[0] takes AUTO_CLEAR on a read of 0x08, where its old
# data input is 0
set read_data [pin_net $read_flop/D]
set read_miss [spare_net [use_spare nand2 [list A $selected B $auto_clear] {}]]
set read_hit [spare_net [use_spare nor2 [list A $read_miss B u_core.request_write] {}]]
use_spare or2 [list A $read_data B $read_hit] [list $read_flop/D]

# auto-clear of each link's done bit by its accepted control byte: the old
# next state and not (AUTO_CLEAR and accepted)
foreach link {0 1 2 3} done_flop $done_flops {
  set accepted [pin_net "$registers.g_link\[$link\].byte_write\$_DFF_PN0_/D"]
  set done_next [pin_net $done_flop/D]
  set keep [spare_net [use_spare nand2 [list A $auto_clear B $accepted] {}]]
  use_spare and2 [list A $done_next B $keep] [list $done_flop/D]
}

# metal revision 0x01
revision_bit 0 hi
