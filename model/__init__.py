"""Reference models of Baddeck-PG."""
