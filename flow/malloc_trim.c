/* Preloaded into the detailed-route session (LD_PRELOAD): a thread that hands the allocator's free pages back to the
 * system every MALLOC_TRIM_SECONDS seconds (default 10) with malloc_trim(0), which glibc's malloc does on its own only
 * for the top of its main heap. It changes no allocation, so the route is the same; only the resident size differs. */
#define _GNU_SOURCE
#include <malloc.h>
#include <pthread.h>
#include <stdlib.h>
#include <unistd.h>

static void *trim_loop(void *argument)
{
    unsigned seconds = *(unsigned *) argument;
    for (;;) {
        sleep(seconds);
        malloc_trim(0);
    }
    return NULL;
}

static unsigned trim_seconds = 10;

__attribute__((constructor)) static void start_trim(void)
{
    const char *text = getenv("MALLOC_TRIM_SECONDS");
    if (text != NULL && atoi(text) > 0) {
        trim_seconds = (unsigned) atoi(text);
    }
    pthread_t thread;
    pthread_attr_t attributes;
    pthread_attr_init(&attributes);
    pthread_attr_setdetachstate(&attributes, PTHREAD_CREATE_DETACHED);
    pthread_create(&thread, &attributes, trim_loop, &trim_seconds);
    pthread_attr_destroy(&attributes);
}
