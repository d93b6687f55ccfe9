# Macro plan of the portrait derivative (release 4.0), read by flow/portrait_macros.tcl, which places the macros,
# by flow/portrait_pins.tcl, which starts the south pins east of the south row, and by scripts/check_floorplan.tcl,
# which checks the placed macros against it. MACRO_PLAN names the plan (specification, Portrait derivative):
#   east    the four tables in rows of two along the south and north core edges, port 0 facing the central band;
#           the two delay lines stacked at the east end of the band, u_delay1 upper in R0 and u_delay0 lower in MX,
#           both port 0 rows facing the band's centre line
#   centre  the same table rows; the two delay lines stacked in the middle of the band, between the two columns
#   edge    as east, with the delay lines against the east core edge, their halo reaching it, so that no cells
#           stand east of them
#   edge_flipped  as edge, with the delay lines' port 1 rows facing the centre line (u_delay1 upper in MX,
#           u_delay0 lower in R0)
# Every macro stays in R0 or MX: the macro's met4 supply shapes are its ring's west and east sides, which the met5
# straps cross only in these orientations.

# distances in um
set ::plan_edge_gap 60.0
set ::plan_column_gap 80.0
# gap between the two delay lines' port 0 edges, centred on the core's centre line
set ::plan_centre_gap 148.0
set ::plan_site_width 0.46
# The top edge of each macro sits 0.8 um above a multiple of 6.9 um, where its edge pins routed in the landscape
# build; other offsets overflowed in global routing. A macro moves away from the edge or line that it is set
# against, by less than 6.9 um, to reach it.
set ::plan_grid_pitch 6.9
set ::plan_grid_offset 0.8

proc plan_snap_x {x direction} {
  set site $::plan_site_width
  if {$direction eq "up"} {
    return [expr {round(ceil($x / $site - 1e-6) * $site * 1000) / 1000.0}]
  }
  return [expr {round(floor($x / $site + 1e-6) * $site * 1000) / 1000.0}]
}

# the lowest y >= top (up) or the highest y <= top (down) on the macro edge grid
proc plan_snap_top {top direction} {
  set pitch $::plan_grid_pitch
  set offset $::plan_grid_offset
  if {$direction eq "up"} {
    return [expr {ceil(($top - $offset) / $pitch - 1e-6) * $pitch + $offset}]
  }
  return [expr {floor(($top - $offset) / $pitch + 1e-6) * $pitch + $offset}]
}

# {wrapper x y orientation} for every macro, lower left corners in um; halo is the macros' keep-out (SRAM_HALO)
proc plan_positions {plan core_x0 core_y0 core_x1 core_y1 width height halo} {
  set gap $::plan_edge_gap
  set column1 [plan_snap_x [expr {$core_x0 + $gap}] up]
  set column2 [plan_snap_x [expr {$column1 + $width + $::plan_column_gap}] up]
  set south_top [plan_snap_top [expr {$core_y0 + $gap + $height}] up]
  set north_top [plan_snap_top [expr {$core_y1 - $gap}] down]
  set south_y [expr {round(($south_top - $height) * 1000) / 1000.0}]
  set north_y [expr {round(($north_top - $height) * 1000) / 1000.0}]
  set centre [expr {($core_y0 + $core_y1) / 2.0}]
  set lower_top [plan_snap_top [expr {$centre - $::plan_centre_gap / 2.0}] down]
  set upper_top [plan_snap_top [expr {$centre + $::plan_centre_gap / 2.0 + $height}] up]
  set lower_y [expr {round(($lower_top - $height) * 1000) / 1000.0}]
  set upper_y [expr {round(($upper_top - $height) * 1000) / 1000.0}]
  switch -- $plan {
    east {
      set delay_x [plan_snap_x [expr {$core_x1 - $gap - $width}] down]
    }
    centre {
      set delay_x [plan_snap_x [expr {($core_x0 + $core_x1 - $width) / 2.0}] down]
    }
    edge - edge_flipped {
      set delay_x [plan_snap_x [expr {$core_x1 - $halo - $width}] down]
    }
    default {
      error "unknown macro plan '$plan' (east or centre)"
    }
  }
  set lower MX
  set upper R0
  if {$plan eq "edge_flipped"} {
    set lower R0
    set upper MX
  }
  return [list \
    [list u_table0 $column1 $south_y MX] \
    [list u_table2 $column2 $south_y MX] \
    [list u_table1 $column1 $north_y R0] \
    [list u_table3 $column2 $north_y R0] \
    [list u_delay0 $delay_x $lower_y $lower] \
    [list u_delay1 $delay_x $upper_y $upper]]
}

# The east pins' region, {low high} in um along the east edge: with the delay lines against the east edge, the
# gap between them, around the centre line; otherwise the whole edge ({} for right:*).
proc plan_east_region {plan positions height} {
  if {$plan ni {edge edge_flipped}} {
    return {}
  }
  foreach entry $positions {
    lassign $entry wrapper x y orientation
    if {$wrapper eq "u_delay0"} {
      set low [expr {$y + $height}]
    } elseif {$wrapper eq "u_delay1"} {
      set high $y
    }
  }
  return [list [expr {$low + 20.0}] [expr {$high - 20.0}]]
}

# The south pins start this far east of the south row's east end: the row's macros are those whose south edge
# lies within the edge gap of the core's south edge (the delay lines stand higher, in the band).
set ::plan_south_pin_gap 40.0
proc plan_south_start {positions core_y0 width} {
  set east 0.0
  foreach entry $positions {
    lassign $entry wrapper x y orientation
    if {$y <= $core_y0 + $::plan_edge_gap + $::plan_grid_pitch} {
      set east [expr {max($east, $x + $width)}]
    }
  }
  return [expr {$east + $::plan_south_pin_gap}]
}
