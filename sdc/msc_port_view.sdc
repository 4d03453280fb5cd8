# ============================================================================
# msc_port_view.sdc  Port partition constraints for its timing views
# ============================================================================

# The functional constraints without drivers on the ports, because
# write_timing_model would add the driving cell to every arc of the view.
set ::port_view 1
source sdc/msc_port_func.sdc
