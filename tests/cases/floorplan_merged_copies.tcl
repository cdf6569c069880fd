# One byte's word-count copy taken out, and one slice gate moved onto another gate's enable flop
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_egress_arb.gen_group\[1\].word_copy_q*} $name]} {
    odb::dbInst_destroy $inst
  } elseif {[string match {u_*.gen_*_gate.u_icg} $name]} {
    lappend gates $inst
  }
}
set first [lindex $gates 0]
set second [lindex $gates 1]
set iterm [$second findITerm ENA]
$iterm disconnect
$iterm connect [[$first findITerm ENA] getNet]
write_db $::env(CASE_OUT)
