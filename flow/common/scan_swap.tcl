# Scan flop swap, sourced after the floorplan and before placement

namespace eval scan_swap {
  variable script_dir [file dirname [file normalize [info script]]]
}

# Flops of the synchronizer wrappers stay plain and out of the chains. They are found by the
# instance names that the RTL gives the wrappers, because synthesis flattens the hierarchy.
proc scan_swap::wrapper_instances {files} {
  set names {}
  foreach file $files {
    set stream [open $file]
    set text [read $stream]
    close $stream
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    set pattern {\m(sms_sync|sms_reset_sync)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)?\(}
    foreach {match module instance} [regexp -all -inline $pattern $text] {
      dict lappend names $instance $module
    }
  }
  return $names
}

# A flop lies in a wrapper when its flattened name is a wrapper instance followed by one of the
# wrapper's own registers. Synthesis may name the second stage after the output port q.
proc scan_swap::synchronizer_pattern {wrappers} {
  set pattern {(^|[./])(}
  append pattern [join [dict keys $wrappers] |]
  append pattern {)(\[\d+\])?[./](stage1|stage2|q)(_reg)?(\[\d+\])?(\$\S*)?$}
  return $pattern
}

proc scan_swap::is_synchronizer {name pattern} {
  return [regexp $pattern [string map {\\ {}} $name]]
}

# Runs in a procedure so that nothing here overwrites the flow's own variables
proc scan_swap::run {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set repo_root [file normalize [file join $::scan_swap::script_dir .. ..]]
  set rtl_list {}
  if {[info exists ::rtl_files]} {
    foreach file $::rtl_files {
      lappend rtl_list [file join $repo_root $file]
    }
  } else {
    set rtl_list [glob $repo_root/rtl/*.sv]
  }
  set wrappers [scan_swap::wrapper_instances $rtl_list]
  if {[dict size $wrappers] == 0} {
    utl::error FLW 701 "scan swap: no sms_sync or sms_reset_sync instance in the RTL"
  }
  set synchronizer_pattern [scan_swap::synchronizer_pattern $wrappers]

  # Scan enable net
  set scan_en_port [$block findBTerm scan_en]
  if {$scan_en_port eq "NULL"} {
    utl::error FLW 702 "scan swap: [$block getName] has no scan_en port"
  }
  set scan_en_net [$scan_en_port getNet]
  if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
  }

  # Classify the registers
  set swap_list {}
  set kept_list {}
  set unexpected {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQN?x[1-4]_ASAP7_75t_(R|L|SL)$} $master_name]} {
      if {[scan_swap::is_synchronizer [$inst getName] $synchronizer_pattern]} {
        lappend kept_list $inst
      } else {
        lappend swap_list $inst
      }
    } elseif {[regexp {^(DFF|ASYNC_DFF|SDF|DHL|DLL)} $master_name]} {
      lappend unexpected "[$inst getName] ($master_name)"
    }
  }
  if {[llength $unexpected] > 0} {
    foreach line [lrange $unexpected 0 19] {
      puts "scan swap: cannot swap $line"
    }
    utl::error FLW 703 "scan swap: [llength $unexpected] registers are not rising-edge DFFHQN or DFFHQ flops"
  }

  # Swap in place
  set swapped_qn 0
  set swapped_q 0
  set created_nets 0
  foreach inst $swap_list {
    set name [$inst getName]
    set module [$inst getModule]
    regexp {^DFFHQ(N?)x\d_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] match inverted vt
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 704 "scan swap: SDFHx1_ASAP7_75t_$vt is not loaded"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
    } else {
      set scan_inst [odb::dbInst_create $block $scan_master $name]
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus PLACED
    }
    foreach pin {D CLK VDD VSS} {
      if {[dict exists $connections $pin]} {
        [$scan_inst findITerm $pin] connect [dict get $connections $pin]
      }
    }

    # DFFHQx4 keeps its Q net behind an inverter
    if {$inverted eq "N"} {
      if {[dict exists $connections QN]} {
        set output_net [dict get $connections QN]
      } else {
        set output_net [odb::dbNet_create $block scan_swap_qn_$created_nets]
        incr created_nets
      }
      incr swapped_qn
    } else {
      set output_net [odb::dbNet_create $block scan_swap_qn_$created_nets]
      incr created_nets
      if {[dict exists $connections Q]} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] scan_swap_inv_$swapped_q]
        [$inverter findITerm A] connect $output_net
        [$inverter findITerm Y] connect [dict get $connections Q]
      }
      incr swapped_q
    }
    [$scan_inst findITerm QN] connect $output_net

    # SI reads the flop's own QN until the stitch
    [$scan_inst findITerm SE] connect $scan_en_net
    [$scan_inst findITerm SI] connect $output_net
  }

  # Counts
  set kept_names {}
  foreach inst $kept_list {
    lappend kept_names [$inst getName]
  }
  set report_dir $repo_root/build/[$block getName]
  if {[info exists ::build_dir]} {
    set report_dir $::build_dir
  }
  file mkdir $report_dir
  set stream [open $report_dir/scan_swap.txt w]
  puts $stream "# Written by flow/common/scan_swap.tcl"
  puts $stream "swapped [expr {$swapped_qn + $swapped_q}]"
  puts $stream "swapped_from_qn $swapped_qn"
  puts $stream "swapped_from_q $swapped_q"
  puts $stream "synchronizer_flops [llength $kept_names]"
  foreach name [lsort $kept_names] {
    puts $stream "kept $name"
  }
  close $stream
  utl::info FLW 705 "scan swap: [expr {$swapped_qn + $swapped_q}] flops to SDFHx1\
    ($swapped_q from DFFHQx4), [llength $kept_names] synchronizer flops kept plain"
}

scan_swap::run
