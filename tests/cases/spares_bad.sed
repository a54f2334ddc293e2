# Applied to the final DEF. The mux of every spare group is renamed out of
# the spare prefix, in its component and in its nets, so no group is whole
# and the spare-cell check must fail.
s/\(^\| \)spare_\([0-9]*\)_mux /\1moved_\2_mux /g
