# Partition of the bad case: a 20 um core
export CORE_AREA = 0 0 20 20
