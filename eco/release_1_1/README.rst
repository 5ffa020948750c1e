===================================
Release 1.1's functional ECO
===================================

These files made release 1.1 (commit 2839ae4, run Q4): a functional ECO on
release 1.0's routed top (*Specification*, Release 1.1). From release 1.3 on
the patch is part of ``rtl/`` and ``tb/``, and ``make signoff`` lays the top
out from it, so the ECO is outside the build and CI. The files run at commit
5d446a7, where they stand as ``mk/eco1.mk``, ``scripts/eco1.sh``,
``signoff/mfd_top_eco1.toml``, ``designs/mfd_top_eco1.json`` and ``eco/``.
Here their paths are not adjusted.
