# Global placement's hook at the top: the scan chains' first stitch, then the MAC port buffers.
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# MAC PORT BUFFERS
# Each MAC port faces its pin on the record's east edge at the same height, across the 2.16 um
# of rows east of the record strip, and its buffer stands between the two. Global placement can
# spread those buffers along the narrow rows: in top run 12 they stood up to 23 um above or below
# their ports, each net then needed upright jogs where the rows have room for few, and global
# routing ended with 7,095 edges of overflow, most of them over the record. Each buffer on a port
# of the east edge goes back beside its port; detailed placement legalizes it.
namespace eval place_top_ports {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found || $x <= [$core xMax]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]]} {
        continue
      }
      $inst setLocation [expr {[$core xMax] - [$master getWidth]}] \
        [expr {$y - [$master getHeight] / 2}]
      incr moved
    }
  }
  if {$moved == 0} {
    error "place_top_ports: no buffer on a port of the east edge"
  }
  puts "place_top_ports: $moved buffers beside their ports on the east edge"
}
