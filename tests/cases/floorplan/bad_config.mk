# Written by tests/cases/floorplan/make_bad_case.py; do not edit.
export MAX_ROUTING_LAYER = TopMetal1
