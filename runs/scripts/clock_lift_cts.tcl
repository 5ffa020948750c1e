# Scratch block of runs Y1 and Y2 (runs/y_clock_lift.rst), as they ran.
# It stood in flow/common/cts.tcl between the gate balancing and the SRAM
# lead trim. Y1 set the target as below; Y2 set it to $register_mean.

# Lift the early branches at the top
# The slices' clock pins keep their offset from the registers' mean, so that
# the paths between the slices and the top keep their timing.
if {$level eq "mfd_top"} {
  source $flow_dir/common/clock_lift.tcl
  set register_mean [mean_clock_arrival clk slow]
  set slice_offsets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mfd_slice"} {
      dict set slice_offsets [$inst getName] [expr {[pin_arrival [$inst getName]/clk] - $register_mean}]
    }
  }
  set ::lift_latest {}
  set latest [lift_latest $clock_net]
  set target [expr {$latest - 0.35}]
  puts [format "register mean %.3f ns, latest %.3f ns, lift target %.3f ns" $register_mean $latest $target]
  set ::lift_index 0
  lift_early_branches $clock_net $target 0.1 0.2 10

  for {set round 1} {$round <= 8} {incr round} {
    set register_mean [mean_clock_arrival clk slow]
    set moved 0
    dict for {name offset} $slice_offsets {
      set gap [expr {$register_mean + $offset - [pin_arrival $name/clk]}]
      if {$gap <= 0.075} {
        continue
      }
      for {set k 0} {$k < max(1, int(floor($gap / 0.2)))} {incr k} {
        incr ::lift_index
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/clk] \
          -buffer_name clk_lift_$::lift_index -net_name clk_lift_net_$::lift_index
        incr moved
      }
      puts [format "slice round %d: %s %.3f ns late of its offset" $round $name $gap]
    }
    if {!$moved} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  set register_mean [mean_clock_arrival clk slow]
  set ::lift_latest {}
  puts [format "after the lift: register mean %.3f ns, latest %.3f ns, %d buffers" $register_mean [lift_latest $clock_net] $::lift_index]
  dict for {name offset} $slice_offsets {
    puts [format "slice %s offset %.3f ns, was %.3f ns" $name [expr {[pin_arrival $name/clk] - $register_mean}] $offset]
  }
}

