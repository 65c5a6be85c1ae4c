# cells by name pattern, and the clock gates of their registers, kept in a box of the core
# during placement (TOP_GROUP_PATTERNS, TOP_GROUP_BOX in um)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set members {}
foreach inst [$block getInsts] {
  foreach pattern $::env(TOP_GROUP_PATTERNS) {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
      break
    }
  }
}
if {![llength $members]} {
  error "place groups: no cell matches $::env(TOP_GROUP_PATTERNS)"
}

# the gates that clock the members
set gates {}
foreach inst $members {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  foreach driver [[$clock getNet] getITerms] {
    set gate [$driver getInst]
    if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]] && [lsearch -exact $gates $gate] < 0} {
      lappend gates $gate
    }
  }
}

lassign $::env(TOP_GROUP_BOX) x1 y1 x2 y2
set region [odb::dbRegion_create $block east_group]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
  [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
set group [odb::dbGroup_create $region east_group]
foreach inst [concat $members $gates] {
  $group addInst $inst
}
puts "place groups: [llength $members] cells and [llength $gates] clock gates in ($x1 $y1) ($x2 $y2)"
