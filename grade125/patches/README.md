# Patches of the 125 MHz speed grade

RTL patches of the grade's own, applied after `eco/*.patch` to the grade's
copy only (architecture, section 12). Each is named in the design review
with its reason from a timing report. There are none: the grade is closed
in the implementation.
