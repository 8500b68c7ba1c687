# ==============================================================================
# dont_use.mk : the project's don't-use list for every flow stage
# ==============================================================================

# This list replaces the platform's, which bars every *xp* cell (the hold buffers HB*xp67 among them) together
# with the scan flops and clock gates, so that repair may size scan flops and clock gates and use every drive.
# It must reach ORFS on make's command line as DONT_USE_CELLS, because the platform's config.mk assigns that
# variable after the design's.

# DFFHQx4 is the only positive-edge flop with a true Q output and has no scan twin, so the scan swap could
# not replace it. Without it Yosys maps every flop to DFFHQNx1, whose twin is SDFHx1.
CUERO_DONT_USE_CELLS = DFFHQx4_ASAP7_75t_*

# The hold buffers HB*xp67 are delay cells. ABC takes them as its smallest buffers and strings hundreds into
# the logic, so they are barred at synthesis only and stay free for hold repair after placement.
CUERO_SYNTH_DONT_USE_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
