# sdu_bank outline with a core 16 um wider and 8.64 um taller than the
# committed one, which puts the starting utilization near 40%
export OUTLINE_UTILIZATION = 0.52
export CORE_AREA = 2.160 2.160 127.008 82.080
export DIE_AREA = 0.000 0.000 129.168 84.240
