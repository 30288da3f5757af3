# ======================================================================
# clone_stitch.tcl : fanout clones, then scan chains
# ======================================================================

# The flow sources this hook inside a procedure, and both scripts keep
# their tables in global variables. The clones are scan flops, so they
# are made before the chains.
set hook_dir [file dirname [info script]]
uplevel #0 [list source [file join $hook_dir fanout_clone.tcl]]
uplevel #0 [list source [file join $hook_dir scan_stitch.tcl]]
