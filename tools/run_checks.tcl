# the checks by which laypnr ends each stage's run under --no-guess
# STA-1556 only notes that the stages of two corners time the first corner where no
# corner is named; DRT-9890 that the technology LEF gives no current limits;
# the flow's own endpoint check (check_endpoints in flow/common.tcl) stands
# in for 'timed', which also counts forwarded clock ports and the reset
# synchronizers' first stages (STA-9764); LPN-0006 that a timing model leaves
# out exceptions with -to, which at the top bound only the register-to-register
# crossings between pclk and the clk_fast family, so no port arc changes;
# STA-3451 that the ECO's switch between the modes drops the constraints of the
# first, as it must
switch $::env(STAGE) {
    floorplan { check_run -allow {STA-9764} {clocked} }
    scan_swap { check_run {clocked} }
    pdn { check_run {power_grid} }
    place { check_run -allow {STA-9764} {placement clocked} }
    cts { check_run -allow {STA-1556 STA-9764} {placement clocked} }
    route { check_run -allow {STA-1556 DRT-9890 ANT-9312} {placement routed route_violations antennas} }
    eco { check_run -allow {STA-1556 STA-3451 DRT-9890 ANT-9312} {placement routed route_violations antennas} }
    eco_check { check_run -allow {STA-1556 STA-3451} {} }
    abstract { check_run -allow {LPN-0006} {} }
    default { check_run {} }
}
