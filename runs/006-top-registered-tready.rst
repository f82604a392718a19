Top: a TREADY from flops
========================

After placement the top missed setup on one path only (record table, top
``8_detail_place``)::

  Startpoint: s_axis_tuser (input port clocked by clk)
  Endpoint: s_axis_tready (output port clocked by clk)
  wns -0.252

``stream_in`` held ``s_axis_tready`` low on a ``tuser`` beat while no frame
table entry was free, so the input reached the output through a few gates,
with 0.87 ns between the 3.4 ns input and the 3.0 ns output budgets.

The RTL change (commit 28205ba): between frames the input is now ready only
while an entry is free, whatever the beat carries, and ``s_axis_tready``
depends on flops alone. A beat without ``tuser`` taken between frames is
still dropped. The specification's *Frames* section and the
microarchitecture's input section say so.

=====================================  ================  =================
                                       before            after
=====================================  ================  =================
top setup after placement (slow)       -0.252 ns         met (0 endpoints
                                                         failing)
bench, twelve runs                     pass, 29.56       pass, 29.56
                                       Mpixel/s          Mpixel/s
signoff coverage, lines / branches     98.2% / 96.6%     99.76% / 99.15%
signoff mutants, all / control         100% / 85%        100% / 85%
=====================================  ================  =================

The placed figure after the change is from the trial of record 007; coverage
and mutants after it are from ``signoff run signoff/nlm_top.toml --only
lock,design,bench,coverage,mutants`` on 28205ba, before it from b269826 and
0c6a7a9. The change removes one branch, which does not by itself explain the
rise in coverage; its cause was not looked into. This was the last RTL change
before the freeze (``runs.rst``).
