# STRIP CORNER KEEP-OUT
odb::dbObstruction_destroy $::strip_corner_keepout
