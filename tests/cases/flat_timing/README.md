A flat timing result that misses hold by 3.1 ps at the fast corner, with a stand-in for the
top's sign-off report. `make flat-timing` expects scripts/compare_flat.py to fail on it.
