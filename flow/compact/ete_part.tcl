# floorplan of the compact outline, derived by flow/outline.py at 65% and frozen
set utilization 0.65
set core_size {1461.60 1081.08}
