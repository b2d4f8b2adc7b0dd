# Full-size gate: the late converter's rows pinned to their figures

The three late-converter entries of `tests/known_fullsize_failures.txt` named only their
rows, so the release summary let them cover any FAIL line of those rows, whatever its
figure, and also the rows' "delay never changed", "rows never back" and "delay never
corrected" results. Each entry now gives its whole FAIL line, which matches that line only.

The figures come from `make fullsize FULLSIZE=/var/cache/caddisfly-bte/fs-22` on 1622948, the
RTL of release 2.2, at 208 used subcarriers (1.0 and 1.1 min of simulation). Both images
give the same three lines:

    FAIL rejoin, clock back to corrected delay: 10046 cycles (delay 5 to 4) against 9915 cycles (within a frame)
    FAIL rejoin, clock back to rows in H: 11218 cycles against 10000 cycles (one frame)
    FAIL rejoin, clock back to rows lined up in H: 21217 cycles against 10000 cycles (one frame)
    FULLSIZE FAIL 2 runs, 6 failures

The full-size runs of release 2.3 (`make release` on 94cf28d) give the same three lines in
both images, at 208 and at 192. Their 208 report is kept as
`tests/cases/release/fullsize_2.3.txt`. The new tests of
`tests/test_release_report.py` run the release summary on that report with the committed list. They
change one image's line of one row to another figure (one cycle more for the corrected
delay, 10,000 more for the rows) or to the row's result without a figure.

| List | Release figures | Another figure or none (12 cases) |
|---|---|---|
| entries by row | RELEASE PASS | RELEASE PASS, so all 12 cases fail |
| entries by whole line | RELEASE PASS | RELEASE FAIL, an unlisted failing check and a listed check that fails otherwise (30 passed) |

The release judges the full-size runs at 208 alone, so the entries hold the 208 figures.
The runs at 192 give the same three figures but are not judged by the summary.
