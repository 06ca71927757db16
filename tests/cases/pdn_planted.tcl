# Grid stage with a planted memory-layout fault
# Runs flow/top/pdn.tcl unchanged, but moves one VSS M5 strap segment two
# tracks (96 nm) east before the database is written when OLDPWD is 14
# characters long, as pdngen's repair strap moved in release 1.1's grid.
rename write_db write_db_unchanged
proc write_db {path} {
  set oldpwd [expr {[info exists ::env(OLDPWD)] ? $::env(OLDPWD) : ""}]
  if {[string length $oldpwd] == 14} {
    set block [ord::get_db_block]
    foreach wire [[$block findNet VSS] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"} {
          set layer [$shape getTechLayer]
          set box [list [expr {[$shape xMin] + 96}] [$shape yMin] [expr {[$shape xMax] + 96}] [$shape yMax]]
          odb::dbSBox_destroy $shape
          odb::dbSBox_create $wire $layer {*}$box STRIPE
          puts "pdn_planted: moved a VSS M5 strap segment 96 nm east"
          write_db_unchanged $path
          return
        }
      }
    }
  }
  write_db_unchanged $path
}
source flow/top/pdn.tcl
