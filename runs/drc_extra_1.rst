The top's DRC with the extra rule sets
======================================

The top's whole run leaves out the DRC deck's extra rule sets
(``extra_rules = false``), as a release run does for a block of over 10,000
cells. Two earlier attempts with them did not finish. On exc-route-2's GDS,
within a whole run, the main deck and four of the six extra parts were clean
within 35 minutes, and the parts ``extra0`` and ``extra4`` reached the
180-minute time-out of one deck run. On exc-route-3's GDS, with ``--only drc``
and ``patience = 2``, the same two parts were still running after 5 hours
12 minutes when the run was ended. Neither attempt's deck logs were kept.
They were in the build folder of a machine that has since been replaced, and
the run records hold only which parts finished.

Cause
-----

The third attempt, below, measured one cause: on the top each extra part
needs 10 to 20 GB, and sign-off runs four at once. Why the parts run for
hours is a reading of the deck.

Sign-off cuts the extra deck into six parts, each with its rules and the
layers that they use (``extra0`` the rules not split out, ``extra1`` LU.a,
``extra2`` LU.d, ``extra3`` LU.d1, ``extra4`` LU.c and LU.c1, ``extra5`` the
metal and via rules). Each part runs flat on one core. On a die over 1 mm2
at most four deck runs go at once, the LU.c part first. More cores therefore
shorten nothing once the two long parts run.

LU.c and LU.c1 grow the abutted well and substrate ties inside the active
area in 0.21 um steps up to 6 um (``ext_enlarge_inside``), and each step
works on the whole die's ties as one flat region. Going by the rules'
name, the ties abut from cell to cell along the rails, so they would merge
into polygons as long as the rows. The polygons themselves were not
measured. The partition's longest row is 1.54 mm. The top's own rows, in the
south corridor and the north strip, are cut only at the partitions'
keep-outs, and 38 of them are over 5 mm long, the longest 7.35 mm (row
lengths read from the final databases of chan-route-9 and exc-route-9).
This is the one feature in which the top differs from the partition in
more than size, and time that grows with polygon length would explain why
the top runs many times longer than its area suggests. That link is a
reading of the deck, not a measurement.

Third attempt
-------------

The run was started on the final GDS of exc-route-9, a rebuild of release
1.0 at 8345788, with ``make drc-extra``'s configuration (the top's
configuration without its ``[decks]`` table), ``patience = 1.1`` (198
minutes a deck run) and four cores, beside ``make signoff`` signoff-5 at
nice 2. The session began on a new machine with no build, so the run could
start only once a top GDS existed, 3 hours 10 minutes in.

The GDS checked is the released one. A stream holds its write dates, so the
byte checksums of two builds differ, and ``flow/scripts/gds_digest.py``
hashes each GDS with those dates set to zero (``make gds-digest``). The
GDS of exc-route-9 and that of signoff-5 (exc-route-10), built at
different commits and times, agree, and so do the partitions'::

    85c557297068758db8a903774431ad7322fb74984302caee8a68cfea33e47f0d  exc-route-9 and exc-route-10, dorado_exc
    859c9e38bc3b635f483a4307e6507f08cf4d6ed65f2b2c67bd2469b6fa90cf94  chan-route-9 and chan-route-10, dorado_chan

The plain byte checksums of the two top GDS differ in 2,034 bytes, all
dates. With one coordinate byte of an XY record changed in a copy of the
partition's GDS, the digest changed (``7605412d...``).

Every five minutes the KLayout processes' CPU time and resident memory and
the machine's memory were sampled. The four first parts (``extra4``,
``extra0``, ``extra1``, ``extra2``) started at 16:01, after ten minutes of
export and the database check. Five minutes later each held 8.5 to 9.1 GB
and the 48 GB machine had 1.7 GB free. The kernel then ended three of them
for want of memory::

    Out of memory: Killed process 32254 (klayout.bin) total-vm:20545636kB, anon-rss:13259184kB, ...
    Out of memory: Killed process 32256 (klayout.bin) total-vm:15264444kB, anon-rss:14226856kB, ...
    Out of memory: Killed process 32255 (klayout.bin) total-vm:20024512kB, anon-rss:16656480kB, ...

These were ``extra0`` (rules not split out), ``extra1`` (LU.a) and
``extra4`` (LU.c), at 13.3, 14.2 and 16.7 GB after 6 to 10 minutes.
``extra2`` (LU.d) held 20.0 GB after 10 minutes and was still growing.
Sign-off started the queued parts in their place (``extra3`` at 10.0 GB
after 5 minutes, ``extra5`` at 6.9 GB after 3 minutes). The run was
stopped at 16:12, so that the sign-off run beside it would not lose a
process. The part logs are empty, because sign-off sends the deck's own log
to ``/dev/null`` in flat mode, so a log shows only whether its part ended.

What it needs
-------------

The partition's whole run in signoff-5 ran the same six parts on its
2.02 mm2 die, four at a time, and the largest of its two-minute memory
samples was 1.7 GB. The LU.c part took 19 minutes and the rules not split
out 21, and all nine deck runs were done within 21 minutes. On the top,
5.4 times the area, each extra part holds 10 to 20 GB within minutes and
grows, so the four parts that sign-off starts together need well over
48 GB. On this machine they can't run side by side, and with ``-j 2``
sign-off runs the extra deck uncut in one process, whose time is the sum of
the parts (the LU.c part alone ran over 5 hours on exc-route-3). The
figures ask for a machine with about twice this memory, left to the run
alone for many hours. Neither is available in a working session here, so
no fourth attempt was made. The row stays in ``signoff/pending`` and
``extra_rules = false`` stays in the top's configuration. The memory of the
two earlier attempts is not known.
