# Committed top-level views

Generated files: the top's abstract LEF and its timing models at SS, TT and FF,
as chip integration takes them. Each is a copy of what the layout flow writes,
unchanged:

| folder | revision | written by | into |
|---|---|---|---|
| `aboyne_obe/base/` | base | `make views-top` (flow/aboyne_obe/views.tcl, one corner a session) | build/aboyne_obe/views/ |
| `aboyne_obe/eco/` | ECO | `make eco-views` (the same script on the ECO top) | build/aboyne_obe_eco/views/ |
| `aboyne_obe/eco2/` | second ECO | `make eco2-top` (the same script on the second ECO top) | build/aboyne_obe_eco2/views/ |
| `aboyne_obe/fast/` | 1.15 GHz grade | `make fast-top` (the same script on the grade's top) | build/aboyne_obe_fast/views/ |

Sign-off's `rebuilt` check compares each committed file with the one just
built (`[[rebuilt]]` in signoff/aboyne_obe.toml, signoff/aboyne_obe_eco.toml,
signoff/aboyne_obe_eco2.toml and signoff/aboyne_obe_fast.toml),
so a copy here that no longer matches its layout fails the run. To renew them
after a layout change, copy the built files over these.

The timing models come from `write_timing_model`, which leaves out path
exceptions with `-through` or `-to`; doc/integration.rst lists what that
changes in the models.
