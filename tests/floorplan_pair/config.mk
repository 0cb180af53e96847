export DESIGN_NAME = small
export CORE_AREA = 0.54 0.54 30.92 19.46
export DIE_AREA = 0 0 32.0 20.0
export MAX_ROUTING_LAYER = M6
