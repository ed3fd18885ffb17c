# Run records

Each folder holds the record of one run that decided something, failed ones
included: what was run and on which commit, a few lines excerpted from the
tools' reports, a before-and-after table where a fix followed, one small
picture of the placement for place-and-route runs, and what failed or went
unchecked. Logs, netlists and bitstreams are never committed; `make full`
rebuilds every figure from the committed files.
