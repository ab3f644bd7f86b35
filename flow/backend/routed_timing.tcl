# Timing of a routed database on its own extraction, as sign-off times it, one corner and mode a session:
# CORNER=slow|typ|fast MODE=func|shift openroad -exit flow/backend/routed_timing.tcl
#
# Run from the project's root. ODB (routed database) and OUT (report folder)
# can be set in the environment as well.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Corner, its Liberty views and sign-off's capacitance scale
set corners {
  slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C slow 1.12}
  typ  {typ_1p20V_25C sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C typical 1}
  fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C fast 0.88}
}
set role [setting CORNER ""]
set mode [setting MODE ""]
if {![dict exists $corners $role]} { utl::error FLW 950 "Routed timing: CORNER must be one of [dict keys $corners], not '$role'." }
if {$mode ni {func shift}} { utl::error FLW 951 "Routed timing: MODE must be func or shift, not '$mode'." }
lassign [dict get $corners $role] corner stdcell io sram signoff_role scale

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform/lib/$stdcell.lib
read_liberty $kit/sg13g2_io/lib/$io.lib
foreach memory {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${memory}_$sram.lib
}

set odb [setting ODB build/flow_backend/results/ihp-sg13g2/ths_chip/base/6_final.odb]
read_db $odb

# Extraction, once per database. The SPEF is reused while the database's
# path, size and time stamp are those it was extracted from.
set out [setting OUT build/flow_backend/reports/ihp-sg13g2/ths_chip/base/routed_timing]
file mkdir $out
set extracted $out/extracted.spef
set source_stamp "[file normalize $odb] [file size $odb] [file mtime $odb]"
set stamp_file $out/extracted.source
set stamp ""
if {[file exists $stamp_file] && [file exists $extracted]} {
  set stream [open $stamp_file]
  set stamp [string trim [read $stream]]
  close $stream
}
if {$stamp ne $source_stamp} {
  # Sign-off's cut resistances in ohms per cut. For the vias they are ten
  # times the technology LEF's.
  set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  dict for {layer ohms} $cuts { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $extracted.[pid]
  file rename -force $extracted.[pid] $extracted
  set stream [open $stamp_file w]
  puts $stream $source_stamp
  close $stream
}

# Corner's copy of the SPEF. Sign-off scales the extracted capacitance by
# the SPEF's capacitance unit, so only that header line changes.
set corner_spef $out/$corner.spef
set input [open $extracted]
set output [open $corner_spef.[pid] w]
set scaled 0
while {!$scaled && [gets $input line] >= 0} {
  set scaled [regsub {^\*C_UNIT\s+1\s+PF\s*$} $line "*C_UNIT $scale PF" line]
  puts $output $line
}
if {!$scaled} {
  close $output
  file delete $corner_spef.[pid]
  utl::error FLW 952 "Routed timing: $extracted has no *C_UNIT 1 PF line."
}
fcopy $input $output
close $input
close $output
file rename -force $corner_spef.[pid] $corner_spef

# Constraints of the mode with sign-off's variables, propagated clocks,
# analysis as sign-off sets it
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $signoff_role
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc flow/sdc/ths_chip_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

read_spef $corner_spef

# Slack, TNS and violating endpoints, then the 20 worst paths each way, in
# sign-off's units
set_cmd_units -time ns -capacitance fF
set folder $out/$mode/$corner
file mkdir $folder
report_parasitic_annotation > $folder/annotation.rpt
report_worst_slack -max -digits 4 > $folder/summary.txt
report_tns -max -digits 4 >> $folder/summary.txt
report_worst_slack -min -digits 4 >> $folder/summary.txt
report_tns -min -digits 4 >> $folder/summary.txt
set stream [open $folder/summary.txt a]
puts $stream "violating endpoints max [sta::endpoint_violation_count max]"
puts $stream "violating endpoints min [sta::endpoint_violation_count min]"
close $stream

# An output port timed against several clocks has its worst path in each
# clock's group, so the 20 endpoints are picked first and all their groups
# reported.
foreach {min_max check} {max setup min hold} {
  set endpoints [dict create]
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path_end endpoint]
    if {[dict size $endpoints] < 20} { dict set endpoints [get_full_name $pin] $pin }
  }
  report_checks -path_delay $min_max -to [dict values $endpoints] -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $folder/$check.rpt
}

# Every endpoint within 0.1 ns of a miss, with its slack: the targets of the
# ECO stage
foreach {min_max check} {max setup min hold} {
  set stream [open $folder/${check}_endpoints.txt w]
  foreach path_end [find_timing_paths -path_delay $min_max -slack_max 0.1 -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    puts $stream "[format %.4f [get_property $path_end slack]] [get_full_name [get_property $path_end endpoint]]"
  }
  close $stream
}
