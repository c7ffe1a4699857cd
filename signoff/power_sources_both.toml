power_sources.toml