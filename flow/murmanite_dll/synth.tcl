# ============================================================================
# synth.tcl  Top synthesis with register names kept
# ============================================================================

yosys -import
source $::env(FLOW_DIR)/common/platform.tcl

set design     $::env(DESIGN)
set out_dir    $::env(OUT_DIR)
set rtl_files  $::env(RTL_FILES)
set blackboxes [concat $macro_masters $::env(BLACKBOXES)]
file mkdir $out_dir/reports

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

set liberty_files [concat [stdcell_libs ss] [macro_libs]]
read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty_files

# Arrays are read as registers rather than memories, because memory words
# merge entries and the RTL comparison pairs registers by name.
set slang_args [list --top $design --keep-hierarchy -D SYNTHESIS --ignore-assertions --no-implicit-memories]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init

hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Entries of one-bit arrays
# ----------------------------------------------------------------------------

# read_slang packs an array declared [N] with entry 0 in bit N-1, so the nets
# that splitnets names count the entries backwards. For one-bit entries that
# name is the RTL name of another entry (end_null[0] would hold entry 7).
# The driver cells still carry the entry, so the renames are taken here.
set entry_moves [dict create]
set module      ""
set entry       ""
foreach line [split [tee -q -s result.string dump -m {c:$driver$*]} r:WIDTH=1 %i] "\n"] {
  if {[regexp {^module \\(\S+)$} $line -> module]} {
    continue
  }
  if {[regexp {^\s+cell \S+ \$driver\$(\S+)\[(\d+)\]$} $line -> array entry]} {
    continue
  }
  if {$entry ne "" && [regexp {^\s+connect \\Q \\(\S+) \[(\d+)\]$} $line -> wire bit]} {
    if {$wire eq $array && $bit != $entry} {
      dict lappend entry_moves $module [list $wire $bit $entry]
    }
    set entry ""
  }
}

# Every renamed bit must take the name of another renamed bit, or a rename
# would collide with a register that keeps its name.
dict for {module moves} $entry_moves {
  set sources [lsort [lmap move $moves { lassign $move wire bit entry; string cat $wire \[ $bit \] }]]
  set targets [lsort [lmap move $moves { lassign $move wire bit entry; string cat $wire \[ $entry \] }]]
  if {$sources ne $targets} {
    error "one-bit array entries in $module do not form whole arrays: $sources"
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Every unit stays a module, so cell names keep the plan's unit names.
synth -top $design -run :fine
synth -top $design -run fine: -noabc
opt_clean -purge

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------

splitnets

# Bits are moved through a temporary name, because the renames swap names
# in pairs. An entry that optimization removed is left out.
set report [open $out_dir/reports/synth_entries.txt w]
dict for {module moves} $entry_moves {
  yosys cd $module
  set present [split [tee -q -s result.string select -list w:*] "\n"]
  set kept {}
  foreach move $moves {
    lassign $move wire bit entry
    if {"$module/$wire\[$bit\]" in $present} {
      yosys rename "$wire\[$bit\]" "$wire\[$bit\]\$entry"
      lappend kept $move
    }
  }
  foreach move $kept {
    lassign $move wire bit entry
    yosys rename "$wire\[$bit\]\$entry" "$wire\[$entry\]"
    puts $report [format "%-60s %-24s bit %3d  entry %3d" $module $wire $bit $entry]
  }
  yosys cd ..
}
close $report

yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}

set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -undriven

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $buffer_master"
puts $constraints "set_load 3.898"
close $constraints

set liberty_args {}
foreach file [stdcell_libs ss] {
  lappend liberty_args -liberty $file
}
abc -D 1000 {*}$liberty_args {*}$dont_use_args -constr $out_dir/abc.constr

# ----------------------------------------------------------------------------
# Clean up and write
# ----------------------------------------------------------------------------

setundef -zero
opt_clean -purge

# Hardened partitions are instantiated with their default parameters, which
# the OpenROAD netlist reader cannot take, so they are dropped from the cells.
foreach module $::env(BLACKBOXES) {
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

hilomap -singleton -hicell $tiehi_master H -locell $tielo_master L
insbuf -buf $buffer_master A Y
opt_clean -purge
check -assert

tee -o $out_dir/reports/synth_stat.txt stat -top $design {*}$liberty_args
write_verilog -noexpr -nohex -nodec -noattr $out_dir/synth.v
