# Cell views by corner

# Read the standard cells, the RVT clock gate, the level's RAM and any block
# views of one corner, into a named corner when the session has several
proc handoff_read_corner { corner design {blocks {}} {sta_corner ""} } {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT SLVT} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    }
  }
  lappend files [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_*.lib]
  lappend files $lib_dir/[dict get {brt_part fakeram7_64x256 brt_top fakeram_256x64} $design].lib
  foreach file [concat $files $blocks] {
    if { ![file exists $file] } {
      error "No view $file."
    }
    if { $sta_corner eq "" } {
      read_liberty $file
    } else {
      read_liberty -corner $sta_corner $file
    }
  }
}

# Return a variable of the environment that the session cannot do without
proc handoff_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set."
  }
  return $::env($name)
}

# Read a database and check that its top block is the expected one
proc handoff_read_db { odb design } {
  if { ![file exists $odb] } {
    error "No database $odb."
  }
  read_db $odb
  set name [[ord::get_db_block] getName]
  if { $name ne $design } {
    error "$odb holds $name, not $design."
  }
}

# Return the partition's view of a corner for the mode. A shift view is
# handed off only where it differs from the functional one.
proc handoff_part_view { corner mode } {
  set shift [file join [handoff_env HANDOFF_PART_SHIFT] brt_part_${corner}_shift.lib]
  if { $mode eq "shift" && [file exists $shift] } {
    set view $shift
  } else {
    set view [file join [handoff_env HANDOFF_PART_VIEWS] brt_part_${corner}.lib]
  }
  puts "Partition view at $corner in $mode mode: $view"
  return $view
}
