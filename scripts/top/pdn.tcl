proc masters_of {type} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $type [$master getName]] && [$master getName] ni $names} {
      lappend names [$master getName]
    }
  }
  return $names
}

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the top's own rows and M5 straps over them, as in the partitions. The
# M6 and M7 straps and the M8 and M9 mesh span the die, partitions included, since the partition
# abstracts block only M1 to M5. M9 is the top's supply pin layer. A 10.8 um pitch puts both
# rails' M8 straps across every 12 um horizontal channel.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The M6 and M7 pitches are whole multiples of two routing tracks, so every strap sits on a track.
# The M6 offset keeps the straps off the ends of the partitions' M5 pins, where a strap that
# overlaps a pin by a few nanometres gets no via.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.4 -pitch 5.376 -offset 1.576 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.832 -pitch 10.752 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0

# Each via layer joins only its two neighbours. A stack from M5 straight to M8 leaves M6 and M7
# pads as large as the M8 strap, which breaks the M6 width limit and the V7 enclosure. The stock
# via arrays also break the cut spacing from V6 up, so the cut pitch is set here.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's supply pins are its own M5 straps, reached from every M6 strap that crosses them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [masters_of aec_*]
add_pdn_connect -grid partitions -layers {M5 M6}

# REFERENCE POWER SRAM
# The SRAM carries its supplies as M4 bars across the whole macro. M5 straps over it drop vias
# where they cross the bars, and the M6 straps reach the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [masters_of fakeram*] \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# STRIP CORNER KEEP-OUT
# The core grid's M5 strap pair nearest the shared partition's south-east corner, inside the strip,
# stood where the strip's register region ends and its logic spills east: every row's M2-to-M5 via
# stack there blocks M4 across the strap, and the router left 3 M4 shorts to the straps and 6 other
# markers at x 321 to 327 um, y 23 to 43 um, at 74% cell density. An M5 obstruction over the strip's
# last 6 um keeps pdngen's straps out of it, and the POST_PDN hook takes the obstruction away again.
set shared_box [[[ord::get_db_block] findInst u_shared] getBBox]
set core_box [[ord::get_db_block] getCoreArea]
set keepout_dbu [expr {round(6.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set ::strip_corner_keepout [odb::dbObstruction_create [ord::get_db_block] \
  [[ord::get_db_tech] findLayer M5] [expr {[$shared_box xMax] - $keepout_dbu}] [$core_box yMin] \
  [$shared_box xMax] [$shared_box yMin]]
