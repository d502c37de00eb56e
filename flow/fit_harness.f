# ============================================================================
# fit_harness.f  Sources of the fit cluster in its timing harness
# ============================================================================
rtl/common/dsp_multiply.v
rtl/fit/fitter_engine.v
rtl/fit/fill_unit.v
rtl/fit/parameter_calculator.v
rtl/fit/fit_cluster.v
tb/fit/fit_cluster_harness.v
