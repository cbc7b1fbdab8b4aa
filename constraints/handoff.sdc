# ============================================================================
# handoff.sdc : functional constraints for the integration views
# ============================================================================

# Functional mode without port drivers
set without_port_drivers 1
source [file join [file dirname [file normalize [info script]]] func.sdc]
unset without_port_drivers
