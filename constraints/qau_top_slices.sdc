# qau_top around the hardened slices, in every mode

# The slices tie their spare record bits low: al_data[3:0] are spare in both
# output records and al_data[78] is zero in both type codes. The slice's timing
# view has no arc to a tied pin, so hold these at 0, or the top's al ports
# behind them would read as unconstrained.
set_case_analysis 0 [get_pins {g_slice*/al_data[0] g_slice*/al_data[1] g_slice*/al_data[2] g_slice*/al_data[3] g_slice*/al_data[78]}]
