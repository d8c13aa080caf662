# Clear and preset arcs left out of timing, the timer's default
set ::sta_preset_clear_arcs_enabled 0
