# ============================================================================
# global_place_post.tcl : spare cells and their scan links
# ============================================================================

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] spare_chains.tcl]
