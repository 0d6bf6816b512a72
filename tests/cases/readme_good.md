# Loss processor

The loss processor is the digital core of a four-pad diamond beam-loss monitor.

![Standard cells of the release build shaded by unit](runs/layout.png)

The [specification](doc/specification.rst) gives every unit, the
[table of runs](runs/runs.rst#runs) every run and the [runs folder](runs/)
the records. The *Release notes* list every open item, the run record
*Electromigration at
end of life* every element class, and the integration notes'
*Compact derivative* its target table. The [release notes][notes] are also
reached by reference. **Bold text** is no title reference.

- `make ci` runs on every landing and `make VARIANT=compact signoff
  NUM_CORES=8` builds the derivative, `make -j 4 checks` the own checks
- `make trial-NAME` runs the trial in `trials/NAME/` and `make whatif-NAME`
  its activity what-if
- `scripts/make_grade.tcl` writes the grade, `tests/cases` holds the
  inputs of the tests, and `constraints/*.sdc` or `*not a title*` in a code
  span is left alone

The [IHP SG13G2 PDK](https://github.com/IHP-GmbH/IHP-Open-PDK) is not
followed, nor is an [anchor](#build-and-test).

## Build and test

```
make signoff                 # every level from the RTL to GDS, *not a title*
make VARIANT=compact em      # electromigration of the derivative
make
```

[notes]: doc/release.rst
