// ============================================================================
// toggles.vlt
// Coverage points of the tile's RTL only
// ============================================================================

`verilator_config

coverage_off -file "*/tb/*"
coverage_off -file "*/model/*"
coverage_off -file "tb/*"
coverage_off -file "model/*"
