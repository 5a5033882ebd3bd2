# ROUTED REPAIR
# The layout tool's own routed repair: rounds of sizing and buffering on extracted parasitics,
# each routed and extracted again, and taken back where it does not gain.
repair_routed_timing -rounds $routed_repair_rounds -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
