# a point of a master at its placed instance, in database units
proc placed_point { inst x y } {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { set offset [list $x $y] }
    R90 { set offset [list [expr { $height - $y }] $x] }
    R180 { set offset [list [expr { $width - $x }] [expr { $height - $y }]] }
    R270 { set offset [list $y [expr { $width - $x }]] }
    MX { set offset [list $x [expr { $height - $y }]] }
    MY { set offset [list [expr { $width - $x }] $y] }
    MXR90 { set offset [list $y $x] }
    MYR90 { set offset [list [expr { $height - $y }] [expr { $width - $x }]] }
  }
  return [list [expr { [$box xMin] + [lindex $offset 0] }] [expr { [$box yMin] + [lindex $offset 1] }]]
}
