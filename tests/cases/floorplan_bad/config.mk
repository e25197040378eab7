# Flow settings that break the outline, utilization, keep-out and layer rules (written by hand).
export PLATFORM = asap7
export DIE_AREA = 0 0 200.016 200.07
export CORE_AREA = 2.16 2.16 197.856 197.91
export CORE_UTILIZATION = 70
export CORE_ASPECT_RATIO = 1
export MACRO_ROWS_HALO_X = 3.6
export MACRO_ROWS_HALO_Y = 0.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export IO_PLACER_H = M4 M8
export IO_PLACER_V = M5 M9
