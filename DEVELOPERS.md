# Working on Kersey-PBM

## Build folder

Every result goes under `build/`, which is not committed. Make it a link to a folder outside the
clone, on a cache disk, before the first build, so that a fresh clone and CI start from an empty
folder. With `CACHE` naming that disk's project folder (a folder under `/var/cache`, say):

    mkdir -p $CACHE/build
    ln -sfn $CACHE/build build

A clone made for a full run sits beside the working clone, named after the run, and gets its own
empty folder in the same way:

    git clone . ../<run>
    mkdir -p $CACHE/<run>_build
    ln -sfn $CACHE/<run>_build ../<run>/build

Run records name the run and its commit, never the clone's or the cache's path.

## Levels

`LEVEL` selects what a make command builds and signs off:

| Level | Queues | Settings | Build folder | Full run |
|---|---|---|---|---|
| `kersey_pbm` (default) | 40 | `flow/config.mk`, `flow/layout.mk`, `flow/pins.txt` | `build/flow` | `make signoff` |
| `kersey_pbm_q64` | 64 | `flow/kersey_pbm_q64/` after the block's | `build/kersey_pbm_q64/flow` | `make signoff-q64` |

The 40-queue level reads no file of `flow/kersey_pbm_q64`. `make flow-inputs` (with `LEVEL`)
lists the files that each stage reads with their checksums, to compare two levels or two
commits before a change lands.

## Thread counts

A full run takes 7 threads, so that both levels can run side by side on the machine's 15
cores. The stage databases depend on the thread count, so compare two runs (`make stage-sums`)
only at the same count. Releases up to 3.0 were built on 12 threads, and `make pin-file` still
places release 1.2 on 12. CI's parts run side by side on fixed thread counts (see the
`ci` target). Give `signoff run --only` its own `--out` when another run may be using
`build/signoff`.
