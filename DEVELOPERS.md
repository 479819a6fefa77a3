# Working on Kersey-PBM

## Build folder

Every result goes under `build/`, which is not committed. Make it a link to a folder on the
cache disk before the first build, so that a fresh clone and CI start from an empty folder:

    mkdir -p /var/cache/kersey/build
    ln -sfn /var/cache/kersey/build build

A clone made for a full run gets its own empty folder in the same way, named after the run:

    git clone /work/main /work/<run>
    mkdir -p /var/cache/kersey/<run>_build
    ln -sfn /var/cache/kersey/<run>_build /work/<run>/build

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

A full run takes 12 threads, and two runs of one commit on 12 threads give the same stage
databases (`make stage-sums`). CI's parts run side by side on fixed thread counts (see the
`ci` target). Give `signoff run --only` its own `--out` when another run may be using
`build/signoff`.
