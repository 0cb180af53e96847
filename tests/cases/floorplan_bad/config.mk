export DESIGN_NAME = small
export CORE_AREA = 1.0 1.0 19.0 19.0
export DIE_AREA = 0 0 20.0 20.0
export MAX_ROUTING_LAYER = M7
