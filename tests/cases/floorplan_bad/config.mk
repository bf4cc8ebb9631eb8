# Layout settings that break the targets
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.4
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export HARQ_PIN_PITCH = 0.2
export PDN_PIN_LAYER = M8
export SCAN_CHAINS = 16
export SCAN_ENABLE_PORT = scan_en
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
