Whole sign-off of releases 1.3, 2.1 and 3.1
===========================================

Run record "Releases 1.3, 2.1 and 3.1" signed off releases 1.3 and 2.1 on the project's
build and left release 3.1's DRC, LVS, drop, power, gatesim and rtl checks, the project's
own scripts and one whole ``make signoff`` on a clean checkout to be done. This record
covers that run (run Q), the sign-off command's ``tool:`` row tried again, and the
``kept`` mutant that survives at three links.

Layouts from a clean checkout
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran with an empty HOME on a clean clone of commit
c6ad194, with ``build/`` a new, empty folder. It synthesized and laid out the three
configurations from their sources at 4 threads (15:09 to 15:48): the DEF of each final
layout (``xpdr_chip.def`` of release 1.3, the grade and the derivative) has the same MD5
sum as the project's build of commit 4758ee4 that runs N, O and P read, so those runs'
figures are of the layouts that the committed files rebuild.

The ``spi_miso`` row tried again
--------------------------------

The sign-off command is now at version 1.6d. ``signoff run signoff/xpdr.toml --only
parasitics,electrical`` on release 1.3's layout (3 min 51 s) still judges
``u_pad_spi_miso/pad`` at 10.25 pF (10.24 pF at the typical and fast corners) in each of
the nine mode and corner items, against a limit of 10 pF. The pending rows stay, and
name the version; ``make pad-load`` still stands in.

The ``kept`` survivor
---------------------

Mutant 17 of the three-link draw, the loop unit's ``kept`` stuck at 1, survives in runs N
and O. Read from the RTL: ``kept`` is used only in ``ours`` and ``write``, and both also
ask that the served link be active (``link_active[k]``, ``served_active``). The stuck
flag therefore changes an output only when the served link goes inactive and active
again between the cycle in which the loop unit takes its dump and the last step of
that turn, 45 ``clk`` cycles in all. A link is active while its ``LINK_CTRL`` enable is
set and its reset bit in ``CTRL`` is clear, each changed by one host write, and two host
writes are at least one 32-bit SPI word apart: 32 ``spi_sck`` periods, 3.2 us at the
interface's 10 MHz, 368 ``clk`` cycles at 115 MHz and 400 at 125 MHz. No host that keeps
to the interface can make the case, so no test at the pins can catch the mutant. This is
reasoning from the RTL and the interface; no proof was run on it. The plan's sentence on
a link enabled again before its dump's turn ends states the RTL's behaviour, which no
bench reaches. Run record "Releases 1.3, 2.1 and 3.1" and the release history had said
that the mutant shows when a link is disabled during its own loop update; disabling
alone changes nothing, as ``ours`` and ``write`` also ask for the link to be active.

The mutant stays a survivor; the draw's bars (26 of 30 and 14 of 20) are met without it.
