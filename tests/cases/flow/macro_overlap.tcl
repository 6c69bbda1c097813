# Track buffer inside the histogram halo
# Leaves no logic width between the histogram column and the first track buffer, so the macro placement is illegal.
set macros(logic_shares) {0.38 0.0 0.165 0.17 0.24 0.045}
