# HAND MUTANTS OF THE RELEASE 1.3 LOGIC
# The mutant draw seldom lands on the few gates that release 1.3 added to the registers, so each
# change of them that a port can show is planted in the RTL and must fail the bench.

# CTRL[2] reset value
[[fault]]
name = "overrun_irq_enable_reset"
build = "patch -s -p1 < tests/cases/faults/overrun_irq_enable_reset.patch"
fails = "bench"

# CTRL[2] write enable
[[fault]]
name = "overrun_irq_enable_load"
build = "patch -s -p1 < tests/cases/faults/overrun_irq_enable_load.patch"
fails = "bench"

# CTRL[2] byte strobe
[[fault]]
name = "overrun_irq_enable_strobe"
build = "patch -s -p1 < tests/cases/faults/overrun_irq_enable_strobe.patch"
fails = "bench"

# CTRL[2] write data bit
[[fault]]
name = "overrun_irq_enable_data"
build = "patch -s -p1 < tests/cases/faults/overrun_irq_enable_data.patch"
fails = "bench"

# CTRL[2] read-back bit
[[fault]]
name = "overrun_irq_enable_read"
build = "patch -s -p1 < tests/cases/faults/overrun_irq_enable_read.patch"
fails = "bench"

# METAL_REVISION constant
[[fault]]
name = "metal_revision"
build = "patch -s -p1 < tests/cases/faults/metal_revision.patch"
fails = "bench"

# CONFLICT term of the interrupt
[[fault]]
name = "irq_conflict_term"
build = "patch -s -p1 < tests/cases/faults/irq_conflict_term.patch"
fails = "bench"

# OVERRUN term of the interrupt
[[fault]]
name = "irq_overrun_term"
build = "patch -s -p1 < tests/cases/faults/irq_overrun_term.patch"
fails = "bench"

# CONFLICT input of its AND
[[fault]]
name = "irq_conflict_input"
build = "patch -s -p1 < tests/cases/faults/irq_conflict_input.patch"
fails = "bench"

# IRQ_ENABLE input of its AND
[[fault]]
name = "irq_enable_input"
build = "patch -s -p1 < tests/cases/faults/irq_enable_input.patch"
fails = "bench"

# OVERRUN input of its AND
[[fault]]
name = "irq_overrun_input"
build = "patch -s -p1 < tests/cases/faults/irq_overrun_input.patch"
fails = "bench"

# OVERRUN_IRQ_ENABLE input of its AND
[[fault]]
name = "irq_overrun_enable_input"
build = "patch -s -p1 < tests/cases/faults/irq_overrun_enable_input.patch"
fails = "bench"
