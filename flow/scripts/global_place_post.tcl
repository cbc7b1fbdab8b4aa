# ============================================================================
# global_place_post.tcl : spare cells, then the scan chains
# ============================================================================

# The spare flops are scan flops, so the chains are stitched once they exist.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
