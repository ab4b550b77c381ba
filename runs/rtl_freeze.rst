RTL freeze
==========

The RTL is frozen at commit 96594a5, the last commit that changed ``rtl/``.
Every routed run from ``lane-4`` and ``top-4`` on was built from it, and the
fixes that the routed runs called for since then were all in the power grid,
the constraints or the sign-off configuration:

* the lane's grid (more M5 straps, a narrower keep-out around the macros),
  for the static IR drop of ``lane-5``;
* the scan inputs' share of the core period outside shift, and the release
  of the synchronizers' first stages from hold in shift, for the top's setup
  and hold misses of ``top-5``;
* the lanes' scan inputs held at 0 in the top's proofs, the reserved window
  bits allowed at the lane alone, and the APB write bits that no register
  holds allowed at the top.

The lane's whole sign-off run on ``lane-6`` passes on this RTL, and the bench,
coverage and mutant checks of both levels pass on it in CI. From here on an
RTL change needs its reason from a report, a review or a failing test, and
restarts both levels from synthesis.
