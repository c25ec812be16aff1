# ------------------------------------------------------------------
# scan.tcl : swap of plain flops for scan flops
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage pdn

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same drive and threshold, and DFFLQNxN
# SDFLxN. An instance cannot change to a master with other pins, so each
# flop is rebuilt under its own name and takes over the old one's nets.
set enable_net [[block] findNet $scan_enable_port]
if {$enable_net eq "NULL"} {
  error "no net for the scan enable port $scan_enable_port"
}

set swapped 0
set loops 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_(.*)$} $master_name - edge drive suffix]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set scan_inst [odb::dbInst_create [block] $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  # The chains are stitched after placement. Until then SE follows the
  # scan enable and SI takes the flop's own QN, which adds no cell and
  # loads QN about as the next flop of a chain will.
  [$scan_inst findITerm SE] connect $enable_net
  set qn_net [[$scan_inst findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create [block] "${name}__qn"]
    [$scan_inst findITerm QN] connect $qn_net
    incr loops
  }
  [$scan_inst findITerm SI] connect $qn_net
  incr swapped
}

global_connect

# ------------------------------------------------------------------
# Flops left over
# ------------------------------------------------------------------

set plain [dict create]
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    dict incr plain $master_name
  }
}

set figures [dict create swapped $swapped qn_nets_made $loops]
dict for {master count} $plain {
  dict set figures "plain $master" $count
}
write_summary scan $figures

if {[llength [dict keys $plain DFF?QN*]] > 0} {
  error "plain flops with a scan twin remain"
}

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

save_stage scan
