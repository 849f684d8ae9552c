`verilator_config
// The top's own scan chains are stitched after placement, so their inputs have no load in RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/tfu.sv" -match "*scan_in*"
// Every tile's output buffer moves in step, and only tile 0 drives tex_valid
lint_off -rule UNUSEDSIGNAL -file "*rtl/tfu.sv" -match "*tile_valid*"
// The kit's cell models
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_*"
lint_off -file "*/asap7sc7p5t_*"
// The package also names sizes that the RTL derives another way, such as LINES
lint_off -rule UNUSEDPARAM -file "*rtl/tfu_pkg.sv"
