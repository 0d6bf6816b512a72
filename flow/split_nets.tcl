# nets that the extraction reads in parts
# The extraction orders every wire that it reads, so this runs in a session of its own, which
# writes no database. It lists the nets in OUTPUT and, with FAIL_ON_SPLIT, fails if there is any.
read_db $::env(ODB)
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc find_root { parents node } {
  upvar $parents parent
  while { $parent($node) != $node } {
    set node $parent($node)
  }
  return $node
}

proc split_nets { block } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set split {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set nodes [$net getCapNodes]
    if { [llength $nodes] == 0 } {
      continue
    }
    array unset parent
    foreach node $nodes {
      set parent([$node getId]) [$node getId]
    }
    foreach segment [$net getRSegs] {
      set source [find_root parent [$segment getSourceNode]]
      set target [find_root parent [$segment getTargetNode]]
      if { $source != $target } {
        set parent($source) $target
      }
    }
    set parts {}
    foreach node $nodes {
      if { [$node isITerm] || [$node isBTerm] } {
        dict set parts [find_root parent [$node getId]] 1
      }
    }
    if { [dict size $parts] > 1 } {
      lappend split $net
    }
  }
  return $split
}

set split [lmap net [split_nets $block] { $net getName }]
set handle [open $::env(OUTPUT) w]
foreach name $split {
  puts $handle $name
}
close $handle
puts "nets read in parts by the extraction: [llength $split] $split"
if { [llength $split] > 0 && [info exists ::env(FAIL_ON_SPLIT)] } {
  error "[llength $split] nets read in parts by the extraction: $split"
}
