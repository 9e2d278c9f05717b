# Liberty model of the routed lpc block at one corner, or the block SDC of one mode

set step $::env(VIEWS_STEP)
set corners $::env(VIEWS_CORNERS)
set mode $::env(SIGNOFF_MODE)
set output $::env(VIEWS_OUTPUT)
set revision [string toupper $::env(VIEWS_REVISION)]

# libraries by corner, as sign-off reads them
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(LPC_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}

read_db $::env(VIEWS_ODB)

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(VIEWS_SPEF_STEM)_$corner.spef
  }
}
read_parasitics

proc write_with_title {path title} {
  set file [open $path.raw]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file $title
  puts -nonewline $file $text
  close $file
  file delete $path.raw
}

# block SDC of the mode
# The port budgets count from the registers' mean clock arrival, which the SDC finds on this layout
# and write_sdc gives as a reference pin, so the file needs no helper at the chip. With every corner
# loaded, the pin is the register nearest the mean at all of them.
if {$step eq "sdc"} {
  set ::clock_tree_built 1
  source $::env(VIEWS_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  # The timer keeps the net models that the mean arrival was measured with, so the SPEF is read again.
  read_parasitics
  write_sdc -no_timestamp -digits 4 $output.raw
  write_with_title $output "# lpc revision $revision, block constraints of mode $mode, written by scripts/views_timing.tcl"
  puts "views sdc $mode: [file tail $output], reference pins chosen at the corners $corners"
  exit
}

# timing model
if {[llength $corners] != 1} {
  error "a timing model is written with one corner loaded, not $corners"
}
source $::env(VIEWS_SDC)
# write_timing_model makes no arcs for a clock that starts inside the block, so the register clock is
# removed, and its registers are modelled from clk through their clock gate.
delete_generated_clock [get_clocks axil_clk]
set_propagated_clock [all_clocks]
set library lpc_[string tolower $revision]_${mode}_$corners
write_timing_model -library_name $library -cell_name lpc $output.raw
write_with_title $output "/* lpc revision $revision, $mode mode, $corners corner, written by scripts/views_timing.tcl */"

# block's own clock-to-output at one port, without derates as in the model, for the read-back
# The timer keeps the net models that the model was written with, which leave out the port loads,
# so the SPEF is read again.
set port $::env(VIEWS_ARC_PORT)
read_parasitics
unset_timing_derate
set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
set arrival [sta::time_sta_ui [$path data_arrival_time]]
set file [open $::env(VIEWS_ARC) w]
puts $file [list $port $arrival]
close $file
puts [format "views model %s: %s, clk to %s %.4f ns in the block" $corners [file tail $output] $port $arrival]
