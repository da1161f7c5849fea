ECO ahb_crossing on the frozen top, for patch -p1 from the project's root.
The AHB crossing answers every request exactly once, with an acknowledge
that lasts until the request falls; an access ended with ERROR around a
core reset is not performed after it; the parked answer loads only with an
answer. The SRAM hold checks get the early check derate of 1.10. The
bench gains the run ahb_core_reset, and the measuring bench ahb_timing_tb
(make ahb-timing) comes with it. Written by eco/make_patch.sh from an
edited copy of the sources.

