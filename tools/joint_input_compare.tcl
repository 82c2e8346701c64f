# Joint input timing against the sign-off timer

# Read the final layout as its final stage times it
source $::env(COMPARE_CORNERS)
read_db $::env(COMPARE_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(COMPARE_SPEF)
}
puts "joint inputs: read $::env(COMPARE_DESIGN) and $::env(COMPARE_SPEF)"

# Read every setup slack of the sign-off timer's run at the slow corner, in ps
set signoff {}
set report [open $::env(COMPARE_SIGNOFF_TSV)]
while {[gets $report line] >= 0} {
  set fields [split $line \t]
  if {[lrange $fields 0 1] ne {slack max}} {
    continue
  }
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
    error "joint inputs: unreadable slack line in $::env(COMPARE_SIGNOFF_TSV): $line"
  }
  dict set signoff [lindex $fields 5] [expr {1000.0 * [lindex $fields 4]}]
}
close $report
if {[dict size $signoff] == 0} {
  error "joint inputs: no setup slack in $::env(COMPARE_SIGNOFF_TSV)"
}
puts "joint inputs: [dict size $signoff] setup endpoints in the sign-off timer's run"

proc plain {name} {
  string map {\\ {}} $name
}

# Give the slack of every setup endpoint at the slow corner, in ps
proc all_slacks {} {
  set slacks {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slacks [plain [get_full_name [get_property $end endpoint]]] [expr {1e12 * [$end slack]}]
  }
  return $slacks
}

# Give the names of the worst endpoints of a slack list
proc worst {slacks count} {
  lrange [dict keys [lsort -stride 2 -index 1 -real $slacks]] 0 [expr {$count - 1}]
}

# Time every endpoint with joint inputs, the tool's default, then one input at a time
# The corners script may already have set the level's own setting, so both readings are set here.
set_joint_inputs 1
set joint [all_slacks]
puts "joint inputs: [dict size $joint] setup endpoints timed with joint inputs"
set_joint_inputs 0
set single [all_slacks]
puts "joint inputs: [dict size $single] setup endpoints timed one input at a time"
if {[dict size $joint] != [dict size $signoff] || [dict size $single] != [dict size $signoff]} {
  error "joint inputs: the sign-off timer has [dict size $signoff] setup endpoints, the layout tool [dict size $joint]"
}

# Table the worst endpoints of each reading side by side
set count [expr {[info exists ::env(COMPARE_COUNT)] ? $::env(COMPARE_COUNT) : 20}]
set out $::env(COMPARE_OUT)
set endpoints [worst $joint $count]
foreach endpoint [concat [worst $signoff $count] [worst $single $count]] {
  if {$endpoint ni $endpoints} {
    lappend endpoints $endpoint
  }
}
set rank_joint [dict create]
set rank_signoff [dict create]
set rank 0
foreach endpoint [worst $joint $count] {
  dict set rank_joint $endpoint [incr rank]
}
set rank 0
foreach endpoint [worst $signoff $count] {
  dict set rank_signoff $endpoint [incr rank]
}
set file [open $out/endpoints.tsv w]
puts $file [join {endpoint signoff_rank signoff_ps joint_rank joint_ps joint_minus_signoff_ps single_ps \
  single_minus_signoff_ps} \t]
foreach endpoint $endpoints {
  if {![dict exists $signoff $endpoint]} {
    error "joint inputs: $endpoint is not in the sign-off timer's run"
  }
  set reference [dict get $signoff $endpoint]
  set with [dict get $joint $endpoint]
  set without [dict get $single $endpoint]
  puts $file [join [list $endpoint [expr {[dict exists $rank_signoff $endpoint] ? [dict get $rank_signoff $endpoint] : ""}] \
    [format %.1f $reference] [expr {[dict exists $rank_joint $endpoint] ? [dict get $rank_joint $endpoint] : ""}] \
    [format %.1f $with] [format %.1f [expr {$with - $reference}]] [format %.1f $without] \
    [format %.1f [expr {$without - $reference}]]] \t]
}
close $file
puts "joint inputs: wrote $out/endpoints.tsv with [llength $endpoints] endpoints"

# List every endpoint that either reading puts more than 1 ps away from the sign-off timer
set file [open $out/differences.tsv w]
puts $file [join {endpoint signoff_ps joint_minus_signoff_ps single_minus_signoff_ps} \t]
set rows {}
dict for {endpoint reference} $signoff {
  set with [expr {[dict get $joint $endpoint] - $reference}]
  set without [expr {[dict get $single $endpoint] - $reference}]
  if {abs($with) > 1.0 || abs($without) > 1.0} {
    lappend rows [list $endpoint [format %.1f $reference] [format %.1f $with] [format %.1f $without]]
  }
}
foreach row [lsort -index 2 -real $rows] {
  puts $file [join $row \t]
}
close $file

# Sum up the differences over every endpoint, and the endpoints close to the repair margin
set file [open $out/summary.txt w]
foreach {name slacks} [list joint $joint single $single] {
  set differences [lmap {endpoint slack} $slacks { expr {$slack - [dict get $signoff $endpoint]} }]
  set off [llength [lsearch -all -inline -not [lmap difference $differences { expr {abs($difference) <= 1.0} }] 1]]
  set line [format "%s: worst %.1f ps against %.1f ps, difference from %.1f to %.1f ps, mean %.2f ps, %d of %d endpoints more than 1 ps off" \
    $name [tcl::mathfunc::min {*}[dict values $slacks]] [tcl::mathfunc::min {*}[dict values $signoff]] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
    [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] $off [llength $differences]]
  puts $file $line
  puts "joint inputs: $line"
  foreach limit {40 60 100} {
    set below [llength [lsearch -all -inline -not [lmap slack [dict values $slacks] { expr {$slack < $limit} }] 0]]
    set reference [llength [lsearch -all -inline -not [lmap slack [dict values $signoff] { expr {$slack < $limit} }] 0]]
    set line [format "%s: %d endpoints below %d ps, sign-off timer %d" $name $below $limit $reference]
    puts $file $line
    puts "joint inputs: $line"
  }
}
close $file
