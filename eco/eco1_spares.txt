# spares taken by ECO 1, each with the inputs that stay on their tie net
spare_version_ao222_1 C1 C2  # old root of the release OR the inverted SWEEP_EN, drives the root's loads
spare_fabric_buf4_1          # repeater of the inverted SWEEP_EN from its register to the version cluster
