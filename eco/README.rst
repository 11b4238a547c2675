Metal-only changes of earlier releases
======================================

``sum_overflow/`` holds release 1.4's metal-only change of release 1.3's base: the RTL, model and bench
patches that make applied to a copy of the sources, and ``gates.toml``, the gate patch on the tile's
spares. They run at commit c0de9e2 (``git checkout c0de9e2``, then ``make signoff THREADS=10`` from an
empty ``build/``), where the Makefile, the frozen base and the change's sign-off configurations that
they need are present. On this revision the bit is ordinary RTL, so neither the build nor CI reads these
files.
