# Spare and revision cells in the layout database

read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Clear the mark of named cells in memory, to make a bad input
if {[info exists ::env(ECO_UNMARK)]} {
  foreach name $::env(ECO_UNMARK) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "ERROR no instance $name"
      exit 1
    }
    $inst setDoNotTouch 0
    puts "UNMARKED $name"
  }
}

# List the spare and revision cells with their marks
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [string match g_revision* $name]} {
    puts "CELL $name [[$inst getMaster] getName] [$inst getPlacementStatus] dont_touch [$inst isDoNotTouch]"
    if {[string match spare_*sdfh* $name]} {
      lappend spares $name
    }
    if {[string match g_revision* $name]} {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
          puts "NET [$net getName] of $name dont_touch [$net isDoNotTouch] pins [llength [$net getITerms]]"
        }
      }
    }
  }
}

# Give the power of the spare flops beside the top's at TT. The kit times in ps.
if {[info exists ::env(ECO_LIBS)]} {
  foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
  }
  create_clock -name core_clk -period 937 [get_ports core_clk]
  create_clock -name fab_clk -period 2500 [get_ports fab_clk]
  create_clock -name jtag_tck -period 20000 [get_ports jtag_tck]
  set_propagated_clock [all_clocks]
  if {[info exists ::env(ECO_SPEF)]} {
    read_spef $::env(ECO_SPEF)
  }
  puts "POWER spare flops"
  report_power -instances [get_cells $spares] -digits 6
  puts "POWER top"
  report_power -digits 6
}
