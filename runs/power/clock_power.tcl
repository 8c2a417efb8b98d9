# Power of each cell of a routed revision at tt on the workload, for the
# clock power runs of runs/power-1.rst. It reads a layout as DEF with the
# wires extracted at tt, and the workload activity, the macro model and the
# port loads that a sign-off run wrote: the activity of a run on a
# neighbouring layout serves, and each pin that it does not name takes the
# activity of an annotated pin on its net, or a buffer's output that of its
# input. Run from the project's root with the open OpenROAD:
#   SIGNOFF_RUN=build/signoff/base7 DEF=build/amf/base/final.def \
#   SPEF=build/amf/base/clock_report_tt_025C_1v80.spef OUT=cells.tsv \
#   openroad -threads 1 -no_splash -no_init -exit runs/power/clock_power.tcl
# and sum the table with runs/power/clock_power.py.
namespace eval ::so {}
set run $::env(SIGNOFF_RUN)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $run/power/macro0.lib
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef build/amf/views/sky130_fd_sc_hd.lef
read_lef build/amf/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(DEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
source $run/activity/activity.tcl
set block [ord::get_db_block]

# Activity of the pins that the run did not name, gathered before any is
# set, because each setting times the activity anew
set named 0
foreach round {1 2} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || [lindex [get_property $pin activity] 2] eq "user"} continue
      set source ""
      foreach other [[$iterm getNet] getITerms] {
        set candidate [get_pins -quiet [[$other getInst] getName]/[[$other getMTerm] getName]]
        if {$candidate ne "" && [lindex [get_property $candidate activity] 2] eq "user"} {
          set source $candidate
          break
        }
      }
      if {$source eq "" && [$iterm isOutputSignal]} {
        set candidate [get_pins -quiet [$inst getName]/A]
        if {$candidate ne "" && [lindex [get_property $candidate activity] 2] eq "user"} { set source $candidate }
      }
      if {$source ne ""} { lappend found $pin [lrange [get_property $source activity] 0 1] }
    }
  }
  foreach {pin activity} $found {
    sta::set_power_pin_activity $pin {*}$activity
    incr named
  }
}
puts "clock_power: $named pins took their net's activity"

set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]] \t]
}
close $table
puts "clock_power: wrote $::env(OUT)"
