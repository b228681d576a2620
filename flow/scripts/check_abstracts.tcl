# PARTITION ABSTRACTS
# The top's database takes each partition's master from the abstract that was current when the
# top was synthesized. A top placed from an older synthesis database keeps an older abstract:
# top run 15 was routed around record obstructions that ended 0.18 um short of the final
# abstract's. Each hardened master in the database is compared with its LEF in MACRO_LEFS, in
# size, obstructions and pin shapes, and any difference stops the stage.
namespace eval check_abstracts {}
proc check_abstracts::shapes {master} {
  set found {}
  foreach box [$master getObstructions] {
    lappend found [list obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend found [list pin [$mterm getName] [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $found]
}

namespace eval check_abstracts {
  set checked 0
  foreach lef $::env(MACRO_LEFS) {
    if {![file exists $lef]} {
      error "check_abstracts: no abstract $lef"
    }
    set fresh [odb::dbDatabase_create]
    odb::read_lef $fresh $::env(TECH_LEF)
    odb::read_lef $fresh $lef
    foreach lib [$fresh getLibs] {
      foreach given [$lib getMasters] {
        set name [$given getName]
        set used [[ord::get_db] findMaster $name]
        if {$used eq "NULL"} {
          continue
        }
        set differences {}
        if {[$used getWidth] != [$given getWidth] || [$used getHeight] != [$given getHeight]} {
          lappend differences size
        }
        set used_shapes [shapes $used]
        set given_shapes [shapes $given]
        if {$used_shapes ne $given_shapes} {
          set count 0
          foreach shape $used_shapes {
            if {[lsearch -exact $given_shapes $shape] < 0} {
              incr count
            }
          }
          lappend differences "$count shapes (obstructions or pins)"
        }
        if {[llength $differences] > 0} {
          error "check_abstracts: $name in the database differs from $lef: [join $differences {, }];\
            build the top again from synthesis on the current abstracts"
        }
        incr checked
      }
    }
    odb::dbDatabase_destroy $fresh
  }
  if {$checked == 0} {
    error "check_abstracts: no hardened master of MACRO_LEFS is in the database"
  }
  puts "check_abstracts: $checked partition masters match their abstracts"
}
