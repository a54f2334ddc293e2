/^FIGURE power_window_/d
