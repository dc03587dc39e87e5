# IR ANALYSIS
# The macros draw 1.1 times their 1.0 GHz power.
export MACRO_POWER_MW = fakeram7_256x256 3.3 fakeregfile_128x64 1.1 fakeram7_256x32 0.66
