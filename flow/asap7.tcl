# ============================================================================
# asap7.tcl : ASAP7 views, cells and wire values
# ============================================================================

set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM
set site       asap7sc7p5t
set site_width 0.054
set row_height 0.270

# Threshold flavours
set vt_tags    {LVT L RVT R SLVT SL}

# Corner files
proc kit_liberty {corner vts} {
  global lib_dir vt_tags
  set files {}
  foreach vt $vts {
    set tag [dict get $vt_tags $vt]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib \
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $files
}

proc kit_lefs {vts} {
  global platform vt_tags
  set files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    lappend files $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  return $files
}

# Macro views, typical Liberty only
proc macro_lef {master} {
  return $::platform/lef/$master.lef
}

proc macro_liberty {master} {
  return $::lib_dir/$master.lib
}

# Physical cells
set tap_master   TAPCELL_ASAP7_75t_R
set tie_high     {TIEHIx1_ASAP7_75t_R H}
set tie_low      {TIELOx1_ASAP7_75t_R L}
# Fillers of every flavour, since a gap takes the implant of its neighbours
proc kit_fillers {vts} {
  global vt_tags
  set masters {}
  foreach vt $vts {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend masters ${base}_ASAP7_75t_[dict get $vt_tags $vt]
    }
  }
  return $masters
}

# Scan twins
# Only the high-active flops with QN have a scan twin (SDFH, also QN only),
# so every other flop is barred from synthesis.
set scan_twins   {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set no_twin      {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# Stronger drives of a cell, weakest first. A function and flavour come
# in whole-number drives (AND2x2, AND2x4; BUFx12f is a fast BUFx12).
proc drive_variants {master} {
  if {![regexp {^(.+)x(\d+)f?(_ASAP7_75t_\w+)$} $master -> base drive flavour]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${base}x(\\d+)f?${flavour}\$" [$other getName] -> size] && $size > $drive} {
        lappend found [list $size [$other getName]]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Cell layout without its flavour, which only the implant layers tell
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

# Faster flavours of a cell, same size and footprint, slowest first
proc faster_flavours {master} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> stem tag]} {
    return {}
  }
  set order {R L SL}
  set found {}
  foreach faster [lrange $order [expr {[lsearch $order $tag] + 1}] end] {
    if {[[ord::get_db] findMaster $stem$faster] ne "NULL"} {
      lappend found $stem$faster
    }
  }
  return $found
}

# Slower flavours of a cell, same size and footprint, fastest first
proc slower_flavours {master} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> stem tag]} {
    return {}
  }
  set order {SL L R}
  set found {}
  foreach slower [lrange $order [expr {[lsearch $order $tag] + 1}] end] {
    if {[[ord::get_db] findMaster $stem$slower] ne "NULL"} {
      lappend found $stem$slower
    }
  }
  return $found
}

# Cells that the platform keeps out for routability
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Tap rule of the kit, in um from a cell to a tap along its row
set tap_reach    30.0
