# Timing, repairs and reports read paths as sign-off does: by the tables, with the
# constraints' derates and no further factors.
set_signoff_aim -placed
