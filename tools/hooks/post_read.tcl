# Timing, repairs and reports foretell the sign-off timer rather than the plain estimate.
set_signoff_aim
