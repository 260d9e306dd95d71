Release 1.2's ECO
=================

These are the files of release 1.2's functional ECO on the routed top of
release 1.1, as they stand at commit 494b1b0, where they run (``make eco``
and the other ``eco-*`` targets, and ``make signoff``, which signs off the
ECO'd top with ``signoff/bsr_top_eco1.toml``). There they lie in ``eco/``,
``mk/eco.mk``, ``tools/eco.mk``, ``scripts/eco_design.py`` and ``signoff/``.
The synthesis part of the make rules is kept as
``tools/eco/release-1.2.mk``.

They are kept for reference and take no part in the build or in continuous
integration here, since the aligner's RTL carries the ECO's rule and the top
is laid out from it.
