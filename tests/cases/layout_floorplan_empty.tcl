# Written by tests/cases/layout_cases.py. Edit that script and run it again.
# A floorplan that places no pins
