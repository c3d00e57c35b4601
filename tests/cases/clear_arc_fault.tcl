# Deliberate fault for the clear-arc check: the lo_valid register is moved
# from its synchronous clear onto the live asynchronous reset net.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set victim ""
foreach inst [$block getInsts] {
  if {[string match "u_seq/lo_valid*" [$inst getName]]} {
    set victim $inst
  }
}
if {$victim eq ""} {
  puts "no lo_valid register found"
  exit 1
}

set reset_net ""
foreach inst [$block getInsts] {
  set term [$inst findITerm RESET_B]
  if {$term ne "NULL" && [string match "u_seq/*" [$inst getName]]} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tied 0
    foreach net_term [$net getITerms] {
      if {[$net_term isOutputSignal] && [string match "*tie*" [[[$net_term getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      set reset_net $net
      break
    }
  }
}
if {$reset_net eq ""} {
  puts "no live reset net found in u_seq"
  exit 1
}

set term [$victim findITerm RESET_B]
$term disconnect
$term connect $reset_net
puts "moved [$victim getName] RESET_B onto [$reset_net getName]"
write_db $::env(FAULT_ODB)
