# the release script, with the patched unit's new enable kept as a multiplexer:
# a clock gate there would move sixteen sinks of the routed tree onto a new branch
rename synthesize release_synthesize
proc synthesize {args} {
    set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 8 -except {u_correct/cf7*}
    release_synthesize {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
