=========================
M1: first mutant analysis
=========================

``signoff run signoff/mfd_top.toml --only mutants`` on ``a3803b8``, 6 minutes on
15 cores::

    FAIL  mutants      1 of 2 items passed, 354 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)

Diagnosis
---------

Most survivors sat in the memory test. The kit's SRAM models never fail, so
a wrong March element, background or port, or a lost clear of the fail
flags, changed nothing at the ports. Two more survived because no vector
put a product or a square root on a rounding boundary.

Fix
---

``tb/models/`` holds SRAM models with the kit's behaviour that plant faults
in the ``mbist`` run only, each found by one part of March C- alone. The
``mbist`` run now checks the exact MBIST_FAIL bits of three runs and each
run's length, and the ``rounding`` case was added. On the same draw the
bench then caught 26 of 30, and 17 of 20 in control logic. The survivors
that remain change no port: a redundant surface read, flops that a clocked
reset clears in any case, and a repeated THRESH and WINDOW transfer whose
latency the specification leaves open.

The slice level draws its own mutants. On ``7c868b8`` the top bench caught 23
of 30 of them, below the bar of 26, with survivors in memory-test ports and
pipeline flops without reset that the top's ports cannot see.

Slice bench (M2)
----------------

``tb/mfd_slice_tb.sv`` drives the slice ports directly as an extra bench of
``signoff/mfd_slice.toml``. It checks every result word of four scales bit for
bit, ``res_data`` and ``ctl_busy`` in every cycle, an asynchronous reset in
mid-readout, and MBIST at the slice ports with planted faults that show which
macro and port failed, including a fault that only the checkerboard finds.
With it the slice's draw caught 27 of 30, and 18 of 20 in control logic. The
three survivors (``stage0_line``, ``imag_rounded`` and ``issue_last`` without
reset) change nothing at the ports, and two control survivors matter only if
a functional access lands within one cycle of a ``BIST_EN`` change, which
legal use never does. signoff does not count an extra bench at a release, so
there the slice still stands at 23 of 30.

``make ci`` on ``a5b6656`` confirmed both levels in one run::

    mfd_slice  all: 90 % (at least 85), 27 of 30 caught
               control: 90 % (at least 70), 18 of 20 caught
    mfd_top    all: 86.667 % (at least 85), 26 of 30 caught
               control: 85 % (at least 70), 17 of 20 caught
