# Layout settings passed to every stage

# Cells the layout must not use, on make's command line because the
# platform sets its own list after reading the design's config.mk. RVT is
# for the flops alone, which synthesis has already placed, so repair can't
# trade datapath LVT for RVT. Flops keep a scan twin, and the kit's smallest
# cells congest routing.
LAYOUT_VARIABLES := DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DFFHQN*_75t_L DFFHQN*_75t_SL *_ASAP7_75t_R'
