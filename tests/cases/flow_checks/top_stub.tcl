# Top settings with a stand-in abstract of the tile, so no tile build is needed
source flow/top/settings.tcl
dict set macro_views tfu_tile lef tests/cases/flow_checks/tile_stub.lef
