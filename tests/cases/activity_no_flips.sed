/^FIGURE switch_flips_per_cycle /d
