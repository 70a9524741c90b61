# Measures the top's share of each slice port path on the routed top at the slow corner, from which the
# specification derives the slice's port budgets: for a slice input, the time from the mean clock arrival
# at the port registers to the data at the slice pin, less the top's own outside delay where the path
# starts at a top port; for a slice output, the time from the slice pin to the top's port or to the
# capturing register's required time. Prints one line per class with the worst slice and pin.

source flow/settings.tcl
read_db $build/final.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
read_spef $build/final.spef

set period 909.0
set variation 45.0
set band_spread 30.0

# outside delays of the top's own ports, from the specification's top-level budget table
set outside(axi) 410.0
set outside(out) 320.0
set outside(transport) 0.0

proc pin_arrival {path pin_name} {
  foreach point [$path points] {
    if {[get_full_name [$point pin]] eq $pin_name} {
      return [sta::time_sta_ui [$point arrival]]
    }
  }
  error "port_segments: $pin_name is not on its own path"
}

# the reference: the mean clock arrival at the port registers, which the top's input delays count from
set probe [lindex [find_timing_paths -from [get_ports axi_s0_rdata[0]] -path_delay max -group_path_count 1] 0]
if {$probe eq ""} {
  error "port_segments: no path from axi_s0_rdata\[0\]"
}
set reference [expr {[pin_arrival $probe axi_s0_rdata[0]] - $outside(axi)}]
puts [format "reference clock arrival %.1f ps" $reference]

set classes {
  {axi_r_in axi in {axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast axi_arready}}
  {axi_ar_out axi out {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}}
  {out_in out in {out_credit out_ready}}
  {out_out out out {out_valid out_data* out_mask* out_tag* out_active}}
  {cmd_in transport in {cmd_valid cmd_tag* cmd_begin* cmd_count*}}
  {cfg_in transport in {cfg_*}}
  {cpl_ready_in transport in {cpl_ready rst_n}}
  {cpl_out transport out {cpl_valid cpl_tag* cpl_count* cpl_error cmd_credit}}
}

set failures 0
foreach class $classes {
  lassign $class name kind direction patterns
  set worst -1e9
  set worst_pin ""
  set measured 0
  foreach slice {0 1 2 3} {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet u_slice$slice/$pattern] {
        set pin_name [get_full_name $pin]
        if {$direction eq "in"} {
          set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
        } else {
          set path [lindex [find_timing_paths -from $pin -path_delay max -group_path_count 1] 0]
        }
        if {$path eq ""} {
          continue
        }
        incr measured
        if {$direction eq "in"} {
          set segment [expr {[pin_arrival $path $pin_name] - $reference - $outside($kind)}]
        } else {
          set end [sta::time_sta_ui [$path arrival]]
          set required [sta::time_sta_ui [$path required]]
          if {$kind eq "transport"} {
            set segment [expr {$end - [pin_arrival $path $pin_name] + $period + $reference - $required}]
          } else {
            set segment [expr {$end - [pin_arrival $path $pin_name]}]
          }
        }
        if {$segment > $worst} {
          set worst $segment
          set worst_pin $pin_name
        }
      }
    }
  }
  if {$measured == 0} {
    puts "FAIL port_segments: no timed pin in class $name"
    incr failures
    continue
  }
  set budget [expr {$outside($kind) + $worst + $variation + $band_spread}]
  puts [format "SEGMENT %-13s pins %5d  top segment %6.1f ps at %-28s slice budget %6.1f ps, inside %6.1f ps" \
    $name $measured $worst $worst_pin $budget [expr {$period - 27.0 - $budget}]]
}
if {$failures > 0} {
  exit 1
}
