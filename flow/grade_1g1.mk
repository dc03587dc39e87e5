# IR ANALYSIS
# The macros draw 1.1 times their 1.0 GHz power.
export MACRO_POWER_MW = fakeram7_256x256 3.3 fakeregfile_128x64 1.1 fakeram7_256x32 0.66

# CLOCK ROOT
# The core clock's port buffer and clock mux are SLVT cells at this grade. They are common to every
# core, lane and prot latency, which at SS reached 349.4 ps of the 350 ps limit with RVT cells (run R16).
export CLOCK_ROOT_VT = SL
