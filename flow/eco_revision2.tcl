# METAL-ONLY ECO: REGISTER INTERFACE REVISION 2 ON THE RELEASE 1.2 LAYOUT
# Reads the release 1.2 final database and builds revision 2 of the bus side (bus error
# reporting, doc/interface.rst) from spare cells only. No cell is added, removed, moved or
# resized, and no fill or decap is touched: only the connections of existing pins change, so
# only Metal1 to Metal5 wires and their vias differ from release 1.2.
#
# Every cut and join is found by query from the registers and ports of the bus slave, whose
# names synthesis keeps, and each query checks the cells it passes through, so the script
# stops on a netlist that is not the one it was written for. The mapping (RTL change of
# eco/revision2_rtl.patch, as net functions; rs = read_select, be = BUS_ERROR):
#
#   legal        size, alignment, decode and not a write to ID, FRAME_COUNT or DROP_COUNT
#   be next      set | (be & !clear), set = resp_next & !ready_next,
#                clear = response & data_write & data_status & hwdata[5]
#   ie5 next     commit to IRQ_ENABLE ? hwdata[5] : ie5
#   read_data[5] core_rdata[5] | (data_status & be), loaded on take as before
#   hrdata[5]    (rs == CORE) & read_data[5] | (rs == IRQ_ENABLE) & ie5 | (rs == STATUS) & be
#   hrdata[8]    (rs == CORE) & read_data[8]                   (ID byte 15:8 0x01 -> 0x02)
#   hrdata[9]    (rs == CORE) & read_data[9] | (rs == ID)
#   irq next     old terms | (be & ie5)
#
# Inputs (environment): LAYOUT_ODB (release 1.2 6_final.odb), LAYOUT_ECO_ODB (output),
# LAYOUT_ECO_SPARES (table of the spare cells used), LAYOUT_ECO_NETS (nets whose
# connections changed), LAYOUT_ECO_DRC (router report).

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# The global router records from here on which nets change, and routes only those.
global_route -start_incremental

# QUERIES
proc fail { message } {
  puts "ECO ERROR: $message"
  exit 1
}

proc inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    fail "no instance $name"
  }
  return $inst
}

# The database keeps the netlist's escaped brackets in instance and net names.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# A register by its RTL name: synthesis appends the flop kind ($_DFF_PN0_ and the like).
proc register { rtl_name } {
  set name [db_name $rtl_name]
  set found {}
  foreach inst [$::block getInsts] {
    if { [string first "$name\$_" [$inst getName]] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    fail "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc master { inst } {
  return [[$inst getMaster] getName]
}

proc expect_master { inst pattern } {
  if { ![string match $pattern [master $inst]] } {
    fail "[$inst getName] is [master $inst], expected $pattern"
  }
}

proc iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc pin_net { inst pin } {
  set net [[iterm $inst $pin] getNet]
  if { $net eq "NULL" } {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    fail "no net $name"
  }
  return $net
}

# Input pins on a net, as {inst pin} pairs; the driver is left out.
proc loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  fail "net [$net getName] has no cell driver"
}

proc sole_load { net } {
  set found [loads $net]
  if { [llength $found] != 1 } {
    fail "net [$net getName] has [llength $found] loads, expected one"
  }
  return [lindex $found 0]
}

# The net that an input port's buffer drives. Besides its buffer a port net carries only an
# antenna diode.
proc port_net { port } {
  set bterm [$::block findBTerm $port]
  if { $bterm eq "NULL" } {
    fail "no port $port"
  }
  set buffers {}
  foreach load [loads [$bterm getNet]] {
    lassign $load inst pin
    if { [string match sg13g2_buf_* [master $inst]] } {
      lappend buffers $inst
    } elseif { ![string match sg13g2_antenna* [master $inst]] } {
      fail "port $port drives [$inst getName] ([master $inst])"
    }
  }
  if { [llength $buffers] != 1 } {
    fail "port $port has [llength $buffers] buffers"
  }
  return [pin_net [lindex $buffers 0] X]
}

# Follows plain buffers from a net to the net that they end on.
proc through_buffers { net } {
  while { [llength [loads $net]] == 1 } {
    lassign [lindex [loads $net] 0] inst pin
    if { ![string match sg13g2_buf_* [master $inst]] } {
      break
    }
    set net [pin_net $inst X]
  }
  return $net
}

# Whether a net is the port's own, reached from it through plain buffers only.
proc buffered_from { port net } {
  set bterm [$::block findBTerm $port]
  set todo [list [$bterm getNet]]
  while { [llength $todo] > 0 } {
    set todo [lassign $todo current]
    if { [$current getName] eq [$net getName] } {
      return 1
    }
    foreach load [loads $current] {
      lassign $load inst pin
      if { [string match sg13g2_buf_* [master $inst]] } {
        lappend todo [pin_net $inst X]
      }
    }
  }
  return 0
}

proc same_nets { got want what } {
  set got [lsort [lmap net $got {$net getName}]]
  set want [lsort [lmap net $want {$net getName}]]
  if { $got ne $want } {
    fail "$what: inputs $got, expected $want"
  }
}

proc input_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Whether an output port is driven from a net through plain buffers only.
proc buffered_from_pin { port net } {
  set todo [list $net]
  while { [llength $todo] > 0 } {
    set todo [lassign $todo current]
    foreach bterm [$current getBTerms] {
      if { [$bterm getName] eq $port } {
        return 1
      }
    }
    foreach load [loads $current] {
      lassign $load inst pin
      if { [string match sg13g2_buf_* [master $inst]] } {
        lappend todo [pin_net $inst X]
      }
    }
  }
  return 0
}

# EDITS
# Every pin that changes net is listed, and both its old and its new net count as touched.
set touched [dict create]
set edits {}
set used_spares {}

proc touch { net } {
  if { $net ne "NULL" } {
    dict set ::touched [$net getName] $net
  }
}

proc new_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    fail "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc connect { inst pin net why } {
  set iterm [iterm $inst $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" && [$old getName] eq [$net getName] } {
    fail "[$inst getName]/$pin is already on [$net getName]"
  }
  # dont_touch (port buffers, tie nets) refuses a disconnect; it is lifted for the change
  # and put back on cells that are not spares.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { $old ne "NULL" } {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  if { ![string match spare_* [$inst getName]] } {
    $inst setDoNotTouch $held
  }
  touch $old
  touch $net
  set from [expr {$old eq "NULL" ? "-" : [$old getName]}]
  lappend ::edits [list "[$inst getName]/$pin" $from [$net getName] $why]
}

# A spare cell by module and role. It must still be unused: every input on its module's tie
# nets (the flops' scan and reset pins and the gate's clock aside).
proc spare { module role cell_master function } {
  set inst [inst "spare_${module}_$role"]
  expect_master $inst $cell_master
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] || $pin in {SCD SCE RESET_B CLK GATE} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || ![string match "spare_${module}_low*" [$net getName]] } {
      fail "spare [$inst getName] is in use: $pin on [expr {$net eq {NULL} ? {nothing} : [$net getName]}]"
    }
  }
  if { [lsearch -exact -index 0 $::used_spares [$inst getName]] >= 0 } {
    fail "spare [$inst getName] used twice"
  }
  $inst setDoNotTouch 0
  lappend ::used_spares [list [$inst getName] [master $inst] $function]
  return $inst
}

# Takes each listed input pin off its tie net and onto a signal, and names the output net.
proc wire_spare { inst inputs output_pin output_net why } {
  foreach {pin net} $inputs {
    connect $inst $pin $net $why
  }
  if { $output_pin ne "" } {
    connect $inst $output_pin $output_net $why
  }
}

# SIGNALS OF THE RELEASED NETLIST
# Address phase: haddr[2], haddr[3], haddr[4] and hwrite as the data-phase registers load
# them (data_word and data_write take the buffered port nets on a transfer).
set haddr2 [pin_net [register u_ahb.data_word\[0\]] D]
set haddr3 [pin_net [register u_ahb.data_word\[1\]] D]
set haddr4 [pin_net [register u_ahb.data_word\[2\]] D]
set hwrite [pin_net [register u_ahb.data_write] D]
foreach {net port} [list $haddr2 haddr\[2\] $haddr3 haddr\[3\] $haddr4 haddr\[4\] $hwrite hwrite] {
  if { ![buffered_from $port $net] } {
    fail "[$net getName] is not the buffered $port"
  }
}
set haddr_bits {}
foreach bit {5 6 7 8 9 10 11} {
  dict set haddr_bits $bit [pin_net [register u_ahb.data_word\[[expr {$bit - 2}]\]] D]
}

# haddr[11:5] == 0: the released decode has it as nor2b(or3(haddr[11:9]), nor4(haddr[8:5])),
# the term that selects words 0 to 7.
set upper_zero {}
foreach load [loads [dict get $haddr_bits 11]] {
  lassign $load inst pin
  if { [master $inst] ne "sg13g2_or3_1" } {
    continue
  }
  same_nets [input_nets $inst] [list [dict get $haddr_bits 9] [dict get $haddr_bits 10] [dict get $haddr_bits 11]] \
    "haddr\[11:9\] or3 [$inst getName]"
  foreach or3_load [loads [pin_net $inst X]] {
    lassign $or3_load nor2b pin
    if { [master $nor2b] ne "sg13g2_nor2b_1" || $pin ne "A" } {
      continue
    }
    lassign [driver [pin_net $nor2b B_N]] nor4 pin
    expect_master $nor4 sg13g2_nor4_1
    same_nets [input_nets $nor4] [lmap bit {5 6 7 8} {dict get $haddr_bits $bit}] "haddr\[8:5\] nor4 [$nor4 getName]"
    if { $upper_zero ne "" } {
      fail "two haddr\[11:5\] == 0 terms"
    }
    set upper_zero [pin_net $nor2b Y]
  }
}
if { $upper_zero eq "" } {
  fail "no haddr\[11:5\] == 0 term found"
}

# Size and alignment: nor4(haddr[0], haddr[1], hsize[2], nand2b(hsize[0], hsize[1])) behind
# a buffer, one load. Every use of the size and the alignment goes through this net, so
# gating it gates `legal` exactly as the RTL change does.
set size_ok_gate [lindex [sole_load [port_net hsize\[2\]]] 0]
expect_master $size_ok_gate sg13g2_nor4_1
set size_ok [through_buffers [pin_net $size_ok_gate Y]]
lassign [sole_load $size_ok] legal_load legal_pin

# Data-phase registers and their outputs.
set data_write [pin_net [register u_ahb.data_write] Q]
set data_status [pin_net [register u_ahb.data_status] Q]
set response [pin_net [register u_ahb.response] Q]
set hwdata5 [pin_net [register u_ahb.bus_wdata\[5\]] D]
if { [$hwdata5 getName] ne [[port_net hwdata\[5\]] getName] } {
  fail "bus_wdata\[5\] is not on the buffered hwdata\[5\]"
}
set rs0 [register u_ahb.read_select\[0\]]
set rs1 [register u_ahb.read_select\[1\]]

# resp_next and ready_next at the D pins of hresp and hreadyout. hreadyout resets to 1, and
# the flop resets to 0, so it holds the inverse (D is !ready_next, the port hangs on Q_N).
set resp_next [pin_net [register u_ahb.hresp] D]
set ready_reg [register u_ahb.hreadyout]
if { ![string match {*$_DFF_PN1_} [$ready_reg getName]] } {
  fail "[$ready_reg getName] is not the inverted store of a register that resets to 1"
}
if { ![buffered_from_pin hreadyout [pin_net $ready_reg Q_N]] } {
  fail "hreadyout is not driven from [$ready_reg getName]/Q_N"
}
set not_ready_next [pin_net $ready_reg D]

# The IRQ_ENABLE commit: the enable of the clock gate in front of irq_enable[4].
set ie4_clock [pin_net [register u_ahb.irq_enable\[4\]] CLK]
set gate_inst [lindex [driver $ie4_clock] 0]
while { ![string match sg13g2_*lgcp* [master $gate_inst]] } {
  if { ![regexp {^sg13g2_(buf|inv)_} [master $gate_inst]] } {
    fail "[$gate_inst getName] ([master $gate_inst]) between irq_enable\[4\] and its clock gate"
  }
  set gate_inst [lindex [driver [pin_net $gate_inst A]] 0]
}
set ie_commit [pin_net $gate_inst GATE]

# The irq register's next state.
set irq_reg [register u_ahb.irq]
set irq_next_old [pin_net $irq_reg D]

# read_data[5] loads core_rdata[5] straight; hrdata[5] is (rs == CORE) & read_data[5].
set rd5_reg [register u_ahb.read_data\[5\]]
set core_rdata5 [pin_net $rd5_reg D]
if { [$core_rdata5 getName] ne [db_name "u_regs.core_rdata\[5\]"] } {
  fail "read_data\[5\] loads [$core_rdata5 getName], expected u_regs.core_rdata\[5\]"
}
set hrdata5_buffer [lindex [driver [[$block findBTerm hrdata\[5\]] getNet]] 0]
expect_master $hrdata5_buffer sg13g2_buf_*
set hrdata5_old [pin_net $hrdata5_buffer A]
lassign [driver $hrdata5_old] hrdata5_gate pin
if { [lsearch -exact [lmap net [input_nets $hrdata5_gate] {$net getName}] [[pin_net $rd5_reg Q_N] getName]] < 0 } {
  fail "hrdata\[5\] is not driven from read_data\[5\]"
}

# hrdata[8] = (rs == CORE) & read_data[8] | (rs == ID), hrdata[9] = (rs == CORE) & read_data[9]:
# each output buffer's driver takes its read_data bit from the register's Q_N.
foreach bit {8 9} {
  set buffer($bit) [lindex [driver [[$block findBTerm hrdata\[$bit\]] getNet]] 0]
  expect_master $buffer($bit) sg13g2_buf_*
  set out($bit) [pin_net $buffer($bit) A]
  set gate($bit) [lindex [driver $out($bit)] 0]
  set rd_qn($bit) [pin_net [register u_ahb.read_data\[$bit\]] Q_N]
  set found {}
  foreach iterm [$gate($bit) getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$rd_qn($bit) getName] } {
      set found [[$iterm getMTerm] getName]
    }
  }
  if { $found eq "" } {
    fail "hrdata\[$bit\] driver [$gate($bit) getName] does not read read_data\[$bit\]"
  }
  set rd_pin($bit) $found
  if { [llength [loads $rd_qn($bit)]] != 1 } {
    fail "read_data\[$bit\]/Q_N has other loads"
  }
}
expect_master $gate(8) sg13g2_o21ai_1
expect_master $gate(9) sg13g2_nor2_*

# SPARE CELLS
# The two registers: the flops of s2_29, the head module of the hclk spare group (its gate
# is on the hclk tree, the gate of ahb_00 hangs behind it). The logic comes from ahb_00,
# 9 um from the slave's response logic, then s2_29 (71 um) and handshake_00 (57 um).
set flop_be [spare s2_29 flop0 sg13g2_sdfrbp_1 "BUS_ERROR (STATUS\[5\])"]
set flop_ie5 [spare s2_29 flop1 sg13g2_sdfrbp_1 "IRQ_ENABLE\[5\]"]
set head_gate [spare s2_29 gate sg13g2_slgcp_1 "clock gate of both flops, opened by GATE"]
set one_inv [spare s2_29 inv1 sg13g2_inv_1 "logic 1 for GATE, from the module's tie net"]
# Both flops hang on the head gate's output through clock buffers and inverters only, their resets come
# from hresetn's tree like the irq register's, and the head gate is on the hclk tree.
proc clock_source { net } {
  lassign [driver $net] inst pin
  while { [regexp {^sg13g2_(buf|inv)_} [master $inst]] } {
    lassign [driver [pin_net $inst A]] inst pin
  }
  return $inst
}
foreach flop [list $flop_be $flop_ie5] {
  if { [clock_source [pin_net $flop CLK]] ne $head_gate } {
    fail "[$flop getName] is not clocked by [$head_gate getName]"
  }
  if { ![string match reset_bus_tree_* [[pin_net $flop RESET_B] getName]] } {
    fail "[$flop getName] is not reset from the hresetn tree"
  }
}
if { ![string match *hclk* [[pin_net $head_gate CLK] getName]] } {
  fail "[$head_gate getName] is not on the hclk tree"
}

# The flops' outputs also feed the next flop of scan chain 15; the nets get the registers'
# names.
set be [pin_net $flop_be Q]
$be rename eco_rev2_bus_error
set be_n [new_net eco_rev2_bus_error_n]
connect $flop_be Q_N $be_n "BUS_ERROR, inverted"
set ie5 [pin_net $flop_ie5 Q]
$ie5 rename eco_rev2_irq_enable5
set ie5_n [new_net eco_rev2_irq_enable5_n]
connect $flop_ie5 Q_N $ie5_n "IRQ_ENABLE\[5\], inverted"

# T1: the gate opens by GATE tied to 1; SCE stays tied low, as the timer reads a gate whose
# GATE is constant 0 as shut whatever SCE does.
set one [new_net eco_rev2_one]
wire_spare $one_inv {} Y $one "logic 1 from an inverter on the module's tie net"
connect $head_gate GATE $one "open the head gate in function (was scan_en)"

# legal: size_ok & !(hwrite & haddr[11:5] == 0 & word in {0, 6, 7})
#   word_ro = haddr[4] ? haddr[3] : !(haddr[3] | haddr[2])
set nor_32 [spare ahb_00 nor0 sg13g2_nor2_1 "!(haddr\[3\] | haddr\[2\])"]
set n_nor_32 [new_net eco_rev2_low_words]
wire_spare $nor_32 [list A $haddr3 B $haddr2] Y $n_nor_32 "word 0 among words 0 to 3"
set word_mux [spare ahb_00 mux sg13g2_mux2_1 "word_ro: words 0, 6 and 7 of each group of eight"]
set n_word_ro [new_net eco_rev2_word_ro]
wire_spare $word_mux [list S $haddr4 A0 $n_nor_32 A1 $haddr3] X $n_word_ro "words 0, 6, 7"
set write_low [spare ahb_00 and sg13g2_and2_1 "hwrite & haddr\[11:5\] == 0"]
set n_write_low [new_net eco_rev2_write_low]
wire_spare $write_low [list A $hwrite B $upper_zero] X $n_write_low "write to words 0 to 7"
set size_inv [spare ahb_00 inv0 sg13g2_inv_1 "!size_ok"]
set n_size_bad [new_net eco_rev2_size_bad]
wire_spare $size_inv [list A $size_ok] Y $n_size_bad "size or alignment bad"
set legal_aoi [spare ahb_00 aoi sg13g2_a21oi_1 "legal size and no write to a read-only register"]
set n_legal [new_net eco_rev2_size_ok]
wire_spare $legal_aoi [list A1 $n_write_low A2 $n_word_ro B1 $n_size_bad] Y $n_legal \
  "!(read_only_write | !size_ok)"
connect $legal_load $legal_pin $n_legal "the decode reads the gated size and alignment term"

# BUS_ERROR next = o21ai(be_n, clear, set_n) = set | (be & !clear)
set set_nand [spare ahb_00 nand0 sg13g2_nand2_1 "set_n = !(resp_next & !ready_next)"]
set n_set_n [new_net eco_rev2_set_n]
wire_spare $set_nand [list A $resp_next B $not_ready_next] Y $n_set_n "ERROR response starts"
set commit_nand [spare ahb_00 nand1 sg13g2_nand2_1 "!(response & data_write)"]
set n_commit_n [new_net eco_rev2_commit_n]
wire_spare $commit_nand [list A $response B $data_write] Y $n_commit_n "no write commit"
set status5_nand [spare s2_29 nand0 sg13g2_nand2_1 "!(data_status & hwdata\[5\])"]
set n_status5_n [new_net eco_rev2_status5_n]
wire_spare $status5_nand [list A $data_status B $hwdata5] Y $n_status5_n "no STATUS write of bit 5"
set clear_nor [spare ahb_00 nor1 sg13g2_nor2_1 "clear = commit & data_status & hwdata\[5\]"]
set n_clear [new_net eco_rev2_clear]
wire_spare $clear_nor [list A $n_commit_n B $n_status5_n] Y $n_clear "BUS_ERROR clear"
set be_oai [spare ahb_00 oai sg13g2_o21ai_1 "BUS_ERROR next state"]
set n_be_next [new_net eco_rev2_bus_error_next]
wire_spare $be_oai [list A1 $be_n A2 $n_clear B1 $n_set_n] Y $n_be_next "set wins over clear"
connect $flop_be D $n_be_next "BUS_ERROR register"

# IRQ_ENABLE[5] next = commit to IRQ_ENABLE ? hwdata[5] : ie5
set ie5_mux [spare handshake_00 mux sg13g2_mux2_1 "IRQ_ENABLE\[5\] next state"]
set n_ie5_next [new_net eco_rev2_irq_enable5_next]
wire_spare $ie5_mux [list S $ie_commit A0 $ie5 A1 $hwdata5] X $n_ie5_next "load with IRQ_ENABLE\[4:0\]"
connect $flop_ie5 D $n_ie5_next "IRQ_ENABLE\[5\] register"

# read_data[5] = core_rdata[5] | (data_status & be), loaded on take. data_status/Q drives
# eight pins with the clear term above, the Liberty's fanout limit, so this term takes Q_N.
set data_status_n [new_net eco_rev2_data_status_n]
connect [register u_ahb.data_status] Q_N $data_status_n "data_status, inverted"
set rd5_nor [spare s2_29 nor0 sg13g2_nor2_1 "data_status & BUS_ERROR"]
set n_rd5_status [new_net eco_rev2_read_status5]
wire_spare $rd5_nor [list A $data_status_n B $be_n] Y $n_rd5_status "BUS_ERROR on the handshake path"
set rd5_or [spare s2_29 or sg13g2_or2_1 "read_data\[5\] next"]
set n_rd5_next [new_net eco_rev2_read_data5_next]
wire_spare $rd5_or [list A $core_rdata5 B $n_rd5_status] X $n_rd5_next "core data or BUS_ERROR"
connect $rd5_reg D $n_rd5_next "read_data\[5\] register"

# hrdata[5] = old | (rs1 ? (!rs0 & be) : (rs0 & ie5))
set m0_and [spare s2_29 and sg13g2_and2_1 "rs0 & ie5"]
set n_m0 [new_net eco_rev2_read_ie5]
wire_spare $m0_and [list A [pin_net $rs0 Q] B $ie5] X $n_m0 "IRQ_ENABLE\[5\] when rs = 01"
set m1_nor [spare s2_29 nor1 sg13g2_nor2_1 "!rs0 & be"]
set n_m1 [new_net eco_rev2_read_be]
wire_spare $m1_nor [list A [pin_net $rs0 Q] B $be_n] Y $n_m1 "BUS_ERROR when rs = 10"
set read_mux [spare s2_29 mux sg13g2_mux2_1 "bus-side bit 5 by rs1"]
set n_read5 [new_net eco_rev2_read_bus5]
wire_spare $read_mux [list S [pin_net $rs1 Q] A0 $n_m0 A1 $n_m1] X $n_read5 "bus-side bit 5"
set hrdata5_or [spare ahb_00 or sg13g2_or2_1 "hrdata\[5\]"]
set n_hrdata5 [new_net eco_rev2_hrdata5]
wire_spare $hrdata5_or [list A $hrdata5_old B $n_read5] X $n_hrdata5 "core or bus-side bit 5"
connect $hrdata5_buffer A $n_hrdata5 "hrdata\[5\] output buffer"

# irq next = old | (be & ie5)
set irq_aoi [spare s2_29 aoi sg13g2_a21oi_1 "!(be & ie5 | old irq terms)"]
set n_irq_n [new_net eco_rev2_irq_next_n]
wire_spare $irq_aoi [list A1 $be A2 $ie5 B1 $irq_next_old] Y $n_irq_n "BUS_ERROR onto irq"
set irq_inv [spare s2_29 inv0 sg13g2_inv_1 "irq next state"]
set n_irq_next [new_net eco_rev2_irq_next]
wire_spare $irq_inv [list A $n_irq_n] Y $n_irq_next "irq next"
connect $irq_reg D $n_irq_next "irq register"

# ID byte 15:8 from 0x01 to 0x02, by rewiring alone: the bit 8 driver (ID term and
# read_data[8]) takes read_data[9] and drives hrdata[9]; the bit 9 driver takes read_data[8]
# and drives hrdata[8].
set q8 $rd_qn(8)
set q9 $rd_qn(9)
set o8 $out(8)
set o9 $out(9)
connect $gate(8) $rd_pin(8) $q9 "ID term moves to bit 9, with read_data\[9\]"
connect $gate(9) $rd_pin(9) $q8 "bit 8 keeps read_data\[8\] alone"
connect $buffer(8) A $o9 "hrdata\[8\] from the former bit 9 driver"
connect $buffer(9) A $o8 "hrdata\[9\] from the former bit 8 driver"

# REGISTER NAMES
# The two flops take the names that synthesis gives the new registers of the patched RTL, so
# that the equivalence checks pair them with it; the spare table keeps their spare names.
set renamed {}
foreach {flop rtl_name} [list $flop_be "u_ahb.bus_error\$_DFFE_PN0P_" $flop_ie5 "u_ahb.irq_enable\[5\]\$_DFFE_PN0P_"] {
  set spare_name [$flop getName]
  set name [db_name $rtl_name]
  if { [$block findInst $name] ne "NULL" } {
    fail "instance $name exists already"
  }
  $flop rename $name
  dict set renamed $spare_name $name
  lappend edits [list $spare_name "-" $name "renamed as the register of the patched RTL"]
}

# REPORT OF THE MAPPING
puts "ECO mapping:"
foreach edit $edits {
  puts [format "  %-42s %-34s -> %-30s %s" {*}$edit]
}
puts "ECO spares used: [llength $used_spares]"
set handle [open $::env(LAYOUT_ECO_SPARES) w]
puts $handle "# spare cells used by flow/eco_revision2.tcl: spare name, instance name now, master, function"
foreach spare $used_spares {
  lassign $spare name cell function
  set now [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]
  lassign [[inst $now] getLocation] x y
  puts $handle [format "%s\t%s\t%s\t%s" $name [string map {\\ {}} $now] $cell $function]
  puts [format "  %-24s %-22s (%7.2f, %7.2f) %s" $name $cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $function]
}
close $handle

# Every used spare input must now be off the tie nets (a tie cell whose loads were all used
# is left without a load), and no net may be left with loads but no driver.
foreach spare $used_spares {
  set name [lindex $spare 0]
  set inst [inst [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]]
  if { $inst eq $one_inv } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && $pin ni {SCD SCE} && [$iterm getNet] ne "NULL"
         && [string match spare_*_low* [[$iterm getNet] getName]] } {
      fail "[$inst getName]/$pin is still tied low"
    }
  }
}
foreach net [dict values $touched] {
  if { [llength [loads $net]] > 0 } {
    driver $net
  }
}

# ROUTING
# Only the touched nets lose their wires; every other net keeps its routing unless the
# router must move it to fit the new wires.
set handle [open $::env(LAYOUT_ECO_NETS) w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle
puts "ECO nets with changed connections: [dict size $touched]"
if { [info exists ::env(LAYOUT_ECO_MAP_ONLY)] } {
  puts "ECO mapping only, nothing routed or written"
  exit 0
}

foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(LAYOUT_ECO_DRC) -droute_end_iter 64 -verbose 1

# Antenna repair could only jump layers here (diodes are base-layer cells), so any
# violation stops the stage.
set antenna_nets [check_antennas]
if { $antenna_nets != 0 } {
  fail "$antenna_nets nets break the antenna rules after the ECO route"
}
write_db $::env(LAYOUT_ECO_ODB)
puts "ECO written to $::env(LAYOUT_ECO_ODB)"
