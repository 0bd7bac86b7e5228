# LATTICE PLACEMENT
# Left to itself, the placer lays each round out as a strip across the whole
# lane, with the 40 sites in a line. The merge wave's row multiplexers then
# gather the 8 rows of one column from 600 um apart, and met1 and met3 cannot
# hold the horizontal wiring. Here the lattice registers are placed first, in
# the shape of the lattice, and held while the logic is placed around them:
# - each round gets a block of one seventh of the width, with the newest
#   round at the west face, where rounds arrive, and the oldest at the east
#   face, where masks leave;
# - in a block, rows run west to east and columns south to north, so the 8
#   rows of one column lie within one block width and a site's vertical
#   spatial edges are one row pitch long;
# - a site's registers stand in a short stack at its point of the grid, and
#   a column's wave registers beside the middle of its 8 sites.
# The registers are released again before legalization.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite unithd]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# SITE OF EACH REGISTER
# Keys are round, row and column. A spatial edge goes to the site at its
# upper end, a boundary edge to its only site.
set index {\\?\[([0-9]+)\\?\]}
set stacks [dict create]
set wave_stacks [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp "^g_row${index}\\.(odd|boundary)_q${index}_reg\$" $name -> row kind position]} {
    set site_key [list [expr {$position / 5}] $row [expr {$position % 5}]]
  } elseif {[regexp "^(grown_temporal|defect_rest|defect_first|defect_second)${index}_reg\$" $name -> bus bit]} {
    set offset [dict get {grown_temporal 0 defect_first 0 defect_second 40 defect_rest 80} $bus]
    set bit [expr {$bit + $offset}]
    set local [expr {$bit % 40}]
    set site_key [list [expr {$bit / 40}] [expr {$local / 5}] [expr {$local % 5}]]
  } elseif {[regexp "^grown_spatial${index}_reg\$" $name -> bit]} {
    set edge [expr {$bit % 81}]
    if {$edge < 9} {
      set site_key [list [expr {$bit / 81}] 0 [expr {min(4, $edge / 2)}]]
    } elseif {$edge >= 72} {
      set site_key [list [expr {$bit / 81}] 7 [expr {min(4, ($edge - 71) / 2)}]]
    } else {
      set site_key [list [expr {$bit / 81}] [expr {($edge - 9) / 9}] [expr {(($edge - 9) % 9) / 2}]]
    }
  } elseif {[regexp "^u_wave/(held_child|held_vertical|held_left|held_right|prior_odd|prior_boundary)${index}_reg\$" \
               $name -> bus position]} {
    dict lappend wave_stacks [list [expr {$position / 5}] [expr {$position % 5}]] $inst
    continue
  } else {
    continue
  }
  dict lappend stacks $site_key $inst
}
if {[dict size $stacks] == 0 || [dict size $wave_stacks] == 0} {
  error "lattice: no lattice or wave registers found by name"
}

set rounds [expr {1 + [tcl::mathfunc::max {*}[lmap key [dict keys $stacks] { lindex $key 0 }]]}]
set round_width [expr {$core_width / $rounds}]
set row_pitch [expr {$round_width / 8}]
set column_pitch [expr {$core_height / 5}]

proc scd::snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Stacks registers upward from a point, one every stack_rows rows.
proc scd::place_stack {insts x y} {
  global dbu core_x core_y site_width row_height held stack_rows
  set y [expr {$core_y + [scd::snap [expr {$y - $core_y}] $row_height]}]
  foreach inst $insts {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set left [expr {$core_x + [scd::snap [expr {$x - $width / 2 - $core_x}] $site_width]}]
    $inst setLocation [expr {round($left * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    set y [expr {$y + $stack_rows * $row_height}]
  }
}

# STACK SPACING
# Stacked on every row, the registers of one lattice column formed a wall
# about 19 um high across the whole lane, 96% full, and global routing ran
# out of vertical tracks along each wall. One register every third row
# spreads a site's registers over about 57 um of the 98 um column pitch.
set stack_rows 3

set held {}
dict for {site_key insts} $stacks {
  lassign $site_key round row column
  set x [expr {$core_x + ($rounds - 1 - $round) * $round_width + ($row + 0.5) * $row_pitch}]
  set y [expr {$core_y + ($column + 0.5) * $column_pitch - [llength $insts] * $stack_rows * $row_height / 2}]
  scd::place_stack $insts $x $y
}
dict for {position insts} $wave_stacks {
  lassign $position round column
  set x [expr {$core_x + ($rounds - 0.5 - $round) * $round_width + 4.0}]
  set y [expr {$core_y + ($column + 0.5) * $column_pitch - [llength $insts] * $stack_rows * $row_height / 2}]
  scd::place_stack $insts $x $y
}
puts [format "lattice: %d registers held at %d sites and %d wave columns, blocks of %.1f x %.1f um" \
  [llength $held] [dict size $stacks] [dict size $wave_stacks] $round_width $core_height]
